#!/usr/bin/env python3
"""Utilization and aspect ratio check.

Utilization is the area of the standard cells and the macros over the core
area, from a DEF. Tap, end-cap, filler and decap cells are left out, as the
floorplan's 52% counts the netlist alone. The core is the bounding box of the
DEF's rows. Cell sizes come from the kit's LEF files.

usage: check_util.py LAYOUT.def [--target 0.52] [--tolerance 0.01]
                     [--aspect 1.4] [--aspect-tolerance 0.02]
"""

import argparse
import glob
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes():
    """Read every macro size (um) from the kit's LEF files."""
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    """Sum cell and macro area and find the rows' bounding box."""
    units = 1000.0
    rows = []
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                site_width, site_height = sizes.get(words[2], (step_x / units, step_y / units))
                rows.append((x / units, y / units,
                             x / units + max(count_x - 1, 0) * step_x / units + site_width,
                             y / units + max(count_y - 1, 0) * step_y / units + site_height))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                master = words[2]
                if PHYSICAL_ONLY.match(master):
                    continue
                if master not in sizes:
                    unknown.add(master)
                    continue
                width, height = sizes[master]
                if master.startswith("fakeram"):
                    macro_area += width * height
                else:
                    cell_area += width * height
    return rows, cell_area, macro_area, unknown


def main():
    parser = argparse.ArgumentParser(description="Utilization and aspect ratio check")
    parser.add_argument("layout")
    parser.add_argument("--target", type=float, default=0.52)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    args = parser.parse_args()

    print(f"check_util: reading {args.layout}")
    sizes = read_sizes()
    sizes["asap7sc7p5t"] = (0.054, 0.270)
    rows, cell_area, macro_area, unknown = read_def(args.layout, sizes)
    if unknown:
        print(f"check_util: FAIL, cells without a LEF size: {sorted(unknown)[:5]}")
        return 1
    if not rows:
        print("check_util: FAIL, the DEF has no rows")
        return 1

    # Measure the core as the rows' bounding box
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[3] for row in rows)
    width, height = x1 - x0, y1 - y0
    utilization = (cell_area + macro_area) / (width * height)
    aspect = width / height
    print(f"check_util: core {width:.3f} x {height:.3f} um = {width * height:.1f} um2")
    print(f"check_util: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"check_util: utilization {100 * utilization:.2f}% (target {100 * args.target:g}% "
          f"+- {100 * args.tolerance:g}), aspect {aspect:.3f}:1 "
          f"(target {args.aspect}:1 +- {args.aspect_tolerance})")

    # Judge both figures
    failed = False
    if abs(utilization - args.target) > args.tolerance:
        print("check_util: FAIL, utilization is off its target")
        failed = True
    if abs(aspect - args.aspect) > args.aspect_tolerance:
        print("check_util: FAIL, aspect ratio is off its target")
        failed = True
    if failed:
        return 1
    print("check_util: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
