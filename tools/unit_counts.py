#!/usr/bin/env python3
"""Reticulum-SCS cell counts by unit"""
import re
import sys
from collections import OrderedDict

UNITS = OrderedDict([
    ("scs_in", "input register, packet pipeline"),
    ("scs_cordic", "CORDIC, both lanes"),
    ("scs_quant", "quantizer, both lanes"),
    ("scs_phase_dly", "phase delay, both lanes"),
    ("scs_maps", "map channels, BIST compare"),
    ("scs_score", "score variants, both lanes"),
    ("scs_argmin", "compare trees, both lanes"),
    ("scs_select", "loop closure"),
    ("scs_out", "output stage"),
    ("scs_cfg", "weights, status, responses"),
    ("scs_mbist", "BIST controller"),
    ("scs_tap", "test access port"),
    ("scs", "top: synchronizers, glue"),
])
REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")


def read_report(path):
    """Cells, registers and SLVT cells per unit of a report_cell_usage file."""
    counts = {}
    places = {}
    module = None
    for line in open(path):
        # Count the places of each unit: a module built once for two lanes
        # is listed once
        place = re.match(r"^\s+(\d+)\s+-\s+(scs_\w+)", line)
        if module == "scs" and place:
            places[place.group(2)] = int(place.group(1))
        head = re.match(r"^=== (.+) ===", line)
        if head:
            # The closing "design hierarchy" section repeats the whole
            name = head.group(1)
            module = None if " " in name else name
            continue
        row = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\w+)\s*$", line)
        if module is None or not row:
            continue
        number = int(row.group(1))
        cell = row.group(2)
        entry = counts.setdefault(module.split("$")[0], [0, 0, 0])
        entry[0] += number
        if REGISTER.match(cell):
            entry[1] += number
        if cell.endswith("_SL"):
            entry[2] += number
    for unit, number in places.items():
        counts[unit] = [number * value for value in counts[unit]]
    return counts


def main():
    counts = read_report(sys.argv[1])
    rows = [("Unit", "Work", "Cells", "Registers", "SLVT cells")]
    total = [0, 0, 0]
    for unit, work in UNITS.items():
        cells, registers, slvt = counts.get(unit, [0, 0, 0])
        rows.append((f"``{unit}``", work, f"{cells:,}", f"{registers:,}", f"{slvt:,}"))
        total = [a + b for a, b in zip(total, (cells, registers, slvt))]
    rows.append(("Total", "", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,}"))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in rows:
        print(f"   * - {row[0]}")
        for field in row[1:]:
            print(f"     - {field}")
    share = 100.0 * total[2] / total[0] if total[0] else 0.0
    print()
    print(f"SLVT share: {share:.1f}% of {total[0]:,} cells.")


if __name__ == "__main__":
    main()
