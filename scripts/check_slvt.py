#!/usr/bin/env python3
"""SLVT share check.

Counts the standard cells of a Verilog netlist or a DEF by threshold voltage
(ASAP7 names end in _ASAP7_75t_R, _L or _SL) and fails when SLVT cells are more
than 32% of all cells, or when any SLVT cell belongs to a CORDIC. Tap, filler
and decap cells are left out. The unit of a cell is the first part of its
instance name; synthesis keeps it in register names, so cells with generated
names are counted under "(unnamed)".

usage: check_slvt.py NETLIST.v|LAYOUT.def [--limit 0.32]
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def instances(path):
    """Yield (cell, instance name) from a DEF's components or a Verilog netlist."""
    with open(path) as source:
        if path.endswith(".def"):
            in_components = False
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "COMPONENTS":
                    in_components = True
                elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                    break
                elif in_components and words[0] == "-":
                    yield words[2], words[1].replace("\\", "")
        else:
            for line in source:
                match = VERILOG_INSTANCE.match(line)
                if match:
                    yield match.group(1), match.group(2).lstrip("\\")


def unit_of(name):
    """Name the unit from the instance path."""
    match = re.match(r"^(g_lane\[\d\]\.u_[a-z_]+|u_maps\.g_chan\[\d\]|u_[a-z_]+)", name)
    return match.group(1) if match else "(unnamed)"


def main():
    parser = argparse.ArgumentParser(description="SLVT share check")
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=0.32)
    args = parser.parse_args()

    print(f"check_slvt: reading {args.design}")
    total = collections.Counter()
    slvt = collections.Counter()
    for cell, name in instances(args.design):
        match = CELL.match(cell)
        if not match or PHYSICAL_ONLY.match(cell):
            continue
        unit = unit_of(name)
        total[unit] += 1
        if match.group(2) == "SL":
            slvt[unit] += 1
    if not total:
        print("check_slvt: FAIL, no ASAP7 cells found")
        return 1

    # Report each unit
    for unit in sorted(total):
        print(f"check_slvt: {unit:28s} {slvt[unit]:6d} of {total[unit]:6d} cells SLVT "
              f"({100 * slvt[unit] / total[unit]:5.1f}%)")
    share = sum(slvt.values()) / sum(total.values())
    print(f"check_slvt: all units {sum(slvt.values())} of {sum(total.values())} cells SLVT "
          f"({100 * share:.1f}%, limit {100 * args.limit:.0f}%)")

    # Judge the share and the CORDIC
    failed = False
    if share > args.limit:
        print("check_slvt: FAIL, SLVT share above the limit")
        failed = True
    cordic = sum(count for unit, count in slvt.items() if "cordic" in unit)
    if cordic:
        print(f"check_slvt: FAIL, {cordic} SLVT cells in the CORDIC")
        failed = True
    if failed:
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
