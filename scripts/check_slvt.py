#!/usr/bin/env python3
"""SLVT share by unit."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNIT = re.compile(r"^(g_lane\[\d\]\.u_[a-z_]+|u_[a-z_]+)\.")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

# Output pins of the kit's cells (the macro's are rd_out); every other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def clean(name):
    """Drop the escapes of a DEF or Verilog name."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_def(path):
    """Return cells by instance name, and the pins of each net."""
    cells = {}
    nets = collections.defaultdict(list)
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                cells[clean(statement[1])] = statement[2]
            else:
                net = clean(statement[1])
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(statement))
                nets[net] = [(clean(instance), pin) for instance, pin in pins]
            statement = []
    return cells, nets


def read_verilog(path):
    """Return cells by instance name, and the pins of each net."""
    cells = {}
    nets = collections.defaultdict(list)
    statement = ""
    with open(path) as source:
        for line in source:
            statement += line
            if ";" not in line:
                continue
            match = VERILOG_INSTANCE.match(statement.strip().rstrip(";"))
            statement = ""
            if not match or not CELL.match(match.group(1)):
                continue
            name = clean(match.group(2))
            cells[name] = match.group(1)
            for pin, net in VERILOG_PIN.findall(match.group(3)):
                if net.strip():
                    nets[clean(net)].append((name, pin))
    return cells, nets


def assign_units(cells, nets):
    """Give each cell its unit: by name, else by the cell that drives it.

    Synthesis writes every cell of a kept unit under the unit's path. Cells
    that layout adds (repair buffers) take the unit of their driver, through
    any chain of such cells; cells of the top level and port buffers count
    as the top.
    """
    driver = {}
    first_input = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = instance
            elif instance not in first_input:
                first_input[instance] = net

    units = {}
    for name in cells:
        chain = []
        current = name
        unit = None
        while unit is None:
            match = UNIT.match(current)
            if match:
                unit = match.group(1)
            elif current in units:
                unit = units[current]
            elif current in chain or current not in first_input:
                unit = "(top)"
            else:
                chain.append(current)
                current = driver.get(first_input[current], "")
                if not current:
                    unit = "(top)"
        for member in chain + [name]:
            units[member] = unit
    return units


def main():
    parser = argparse.ArgumentParser(description="SLVT share by unit, from a netlist or a DEF")
    parser.add_argument("design", help="Verilog netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=0.32, help="largest SLVT share of all cells")
    parser.add_argument("--cordic-slvt", action="store_true",
                        help="allow SLVT in the CORDIC, as the 1.2 GHz speed grade does; the share is still judged")
    args = parser.parse_args()

    print(f"check_slvt: reading {args.design}")
    if args.design.endswith(".def"):
        cells, nets = read_def(args.design)
    else:
        cells, nets = read_verilog(args.design)
    cells = {name: cell for name, cell in cells.items()
             if CELL.match(cell) and not PHYSICAL_ONLY.match(cell)}
    if not cells:
        print("check_slvt: FAIL, no ASAP7 cells found")
        return 1
    units = assign_units(cells, nets)

    # Count each unit's cells by threshold voltage
    total = collections.Counter()
    slvt = collections.Counter()
    added = collections.Counter()
    for name, cell in cells.items():
        unit = units[name]
        total[unit] += 1
        if not UNIT.match(name):
            added[unit] += 1
        if CELL.match(cell).group(2) == "SL":
            slvt[unit] += 1

    # Report each unit
    print(f"check_slvt: {'unit':22s} {'cells':>6s} {'unnamed':>7s} {'SLVT':>6s} {'share':>6s}")
    for unit in sorted(total):
        print(f"check_slvt: {unit:22s} {total[unit]:6d} {added[unit]:7d} {slvt[unit]:6d} "
              f"{100 * slvt[unit] / total[unit]:5.1f}%")
    share = sum(slvt.values()) / sum(total.values())
    print(f"check_slvt: all units {sum(slvt.values())} of {sum(total.values())} cells SLVT "
          f"({100 * share:.1f}%, limit {100 * args.limit:.0f}%)")

    # Judge the share and the CORDIC
    failed = False
    if share > args.limit:
        print("check_slvt: FAIL, SLVT share above the limit")
        failed = True
    cordic = sum(count for unit, count in slvt.items() if "cordic" in unit)
    if cordic and not args.cordic_slvt:
        print(f"check_slvt: FAIL, {cordic} SLVT cells in the CORDIC")
        failed = True
    elif cordic:
        print(f"check_slvt: {cordic} SLVT cells in the CORDIC, allowed")
    if failed:
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
