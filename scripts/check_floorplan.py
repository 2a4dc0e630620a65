#!/usr/bin/env python3
"""Floorplan targets of a placed or routed DEF.

Checks that the pins sit on their edges (s_ and r_ west, o_ east, tst_, clk
and rst_n south), that the eight macros are fixed in one row flush with the
core's north edge with each pair facing across its channel and each lane in
its half (the core lies 2.16 um inside the die, as the floorplan stage
makes it), that every third M7 track carries a reservation blockage, and, on a
routed DEF, that no signal wire lies above M7.

usage: check_floorplan.py LAYOUT.def
"""

import re
import sys

MACRO = "fakeram_256x128"
MACRO_HEIGHT = 84.0
M7_PITCH = 0.064
EDGE_SLACK = 1.0
CORE_MARGIN = 2.16


def read_def(path):
    """Read the die, pins, macros, M7 blockages and signal wire layers."""
    layout = {"pins": {}, "macros": {}, "m7_blocks": 0, "signal_layers": set()}
    section = None
    pin = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = None if re.search(r"USE (POWER|GROUND)", line) else words[1]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if pin and placed:
                    layout["pins"][pin] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == MACRO:
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                name = words[1].replace("\\", "")
                layout["macros"][name] = (placed.group(1), int(placed.group(2)) / units,
                                          int(placed.group(3)) / units, placed.group(4))
            elif section == "BLOCKAGES" and "LAYER M7" in line:
                layout["m7_blocks"] += 1
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", line):
                    layout["signal_layers"].add(layer)
    return layout


def check_pins(layout, faults):
    """Each port group on its edge."""
    x0, y0, x1, y1 = layout["die"]
    sides = {"west": lambda x, y: x - x0 < EDGE_SLACK,
             "east": lambda x, y: x1 - x < EDGE_SLACK,
             "south": lambda x, y: y - y0 < EDGE_SLACK}
    rules = [(r"^(s_|r_)", "west"), (r"^o_", "east"), (r"^(tst_|clk$|rst_n$)", "south")]
    counts = {}
    for name, (x, y) in sorted(layout["pins"].items()):
        side = next((side for pattern, side in rules if re.match(pattern, name)), None)
        if side is None:
            faults.append(f"pin {name} has no edge rule")
            continue
        counts[side] = counts.get(side, 0) + 1
        if not sides[side](x, y):
            faults.append(f"pin {name} at ({x:.3f}, {y:.3f}) um is not on the {side} edge")
    for side in ("west", "east", "south"):
        print(f"check_floorplan: {counts.get(side, 0)} pins on the {side} edge")


def check_macros(layout, faults, core_top):
    """Eight fixed macros, flush north, facing in pairs, lanes in their halves."""
    x0, y0, x1, y1 = layout["die"]
    middle = (x0 + x1) / 2
    macros = layout["macros"]
    if len(macros) != 8:
        faults.append(f"{len(macros)} macros, expected 8")
    for name, (status, x, y, orient) in sorted(macros.items()):
        index = int(re.search(r"g_chan\[(\d)\]", name).group(1))
        print(f"check_floorplan: macro {index} at ({x:.3f}, {y:.3f}) um, {orient}, {status}")
        if status != "FIXED":
            faults.append(f"macro {index} is {status}, not FIXED")
        if abs(y + MACRO_HEIGHT - core_top) > EDGE_SLACK:
            faults.append(f"macro {index} top at {y + MACRO_HEIGHT:.3f} um, core top {core_top:.3f} um")
        facing = "FN" if index % 2 == 0 else "N"
        if orient != facing:
            faults.append(f"macro {index} is {orient}, expected {facing} so that its pair faces")
        west = index < 4
        if west != (x < middle):
            faults.append(f"macro {index} is in the wrong lane's half")


def check_m7(layout, faults):
    """One blockage on every third M7 track across the die."""
    x0, y0, x1, y1 = layout["die"]
    expected = int((x1 - x0) / (3 * M7_PITCH))
    found = layout["m7_blocks"]
    print(f"check_floorplan: {found} M7 reservation blockages, at least {expected} expected")
    if found < expected:
        faults.append(f"{found} M7 reservation blockages, expected at least {expected}")


def check_layers(layout, faults):
    """Signal wires on M1 to M7 only."""
    layers = sorted(layout["signal_layers"])
    if not layers:
        print("check_floorplan: no signal wires, layers not judged")
        return
    print(f"check_floorplan: signal wires on {' '.join(layers)}")
    above = [layer for layer in layers if int(layer[1:]) > 7]
    if above:
        faults.append(f"signal wires on {' '.join(above)}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = read_def(sys.argv[1])
    if "die" not in layout or not layout["pins"]:
        sys.exit("check_floorplan: FAIL, no die or no pins in the DEF")
    core_top = layout["die"][3] - CORE_MARGIN
    faults = []
    check_pins(layout, faults)
    check_macros(layout, faults, core_top)
    check_m7(layout, faults)
    check_layers(layout, faults)
    for fault in faults:
        print(f"check_floorplan: {fault}")
    print("check_floorplan: FAIL" if faults else "check_floorplan: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
