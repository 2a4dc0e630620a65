#!/usr/bin/env python3
# Bump feed points for static IR

import argparse
import re
import sys


# Read the die and the top straps of each supply net
def read_def(path, layer):
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named.group(1)
                    straps.setdefault(net, [])
                    continue

                # A strap is a path of two points with a width
                wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if wire and wire.group(1) == layer:
                    width = int(wire.group(2))
                    x0, y0 = int(wire.group(3)), int(wire.group(4))
                    x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
                    y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
                    straps[net].append((width, x0, y0, x1, y1))
    return units, die, straps


# Place the bumps on the pitch, centred on the die unless the first is given
# Rows and columns are counted so that every pad lies inside the die.
def bump_grid(die, pitch, pad, first):
    width = die[2] - die[0]
    height = die[3] - die[1]
    if first:
        x0, y0 = first
        columns = int((die[2] - pad / 2 - x0) // pitch) + 1
        rows = int((die[3] - pad / 2 - y0) // pitch) + 1
    else:
        columns = int((width - pad) // pitch) + 1
        rows = int((height - pad) // pitch) + 1
        x0 = die[0] + (width - (columns - 1) * pitch) / 2
        y0 = die[1] + (height - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            bumps.append((column, row, x0 + column * pitch, y0 + row * pitch))
    return columns, rows, bumps


# Tile each strap's centre line under the pad with points one strap width apart
# A point becomes a square of the strap's width, so the tiles cover the strap
# over the whole pad, as the pad's metal does. One list of points per strap.
def pad_points(straps, x, y, pad):
    lines = []
    for width, x0, y0, x1, y1 in straps:
        vertical = x0 == x1
        centre = x0 if vertical else y0
        across = x if vertical else y
        if abs(centre - across) > pad / 2:
            continue
        along = y if vertical else x
        low, high = sorted((y0, y1) if vertical else (x0, x1))
        count = int(pad // width)
        first = along - (count - 1) * width / 2
        points = []
        for index in range(count):
            position = first + index * width
            if position < low or position > high:
                continue
            if vertical:
                points.append((centre, position))
            else:
                points.append((position, centre))
        lines.append(points)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the bump feed points of the supply nets as TOML lines of [power]")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--first", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre of the south-west bump, um; a power bump")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    # Read the layout
    print(f"bump_sources: reading {args.def_file}", file=sys.stderr)
    units, die, straps = read_def(args.def_file, args.layer)
    for name in (args.power, args.ground):
        if not straps.get(name):
            sys.exit(f"bump_sources: {name} has no {args.layer} strap")
    pitch = args.pitch * units
    pad = args.pad * units

    # Assign nets in a checkerboard, power at the south-west bump
    first = [value * units for value in args.first] if args.first else None
    columns, rows, bumps = bump_grid(die, pitch, pad, first)
    print(f"bump_sources: die {die[2] / units:.3f} x {die[3] / units:.3f} um, "
          f"{columns} x {rows} bumps at {args.pitch} um", file=sys.stderr)
    sources = {args.power: [], args.ground: []}
    for column, row, x, y in bumps:
        name = args.power if (column + row) % 2 == 0 else args.ground
        lines = pad_points(straps[name], x, y, pad)
        if not lines:
            sys.exit(f"bump_sources: no {name} strap under the bump at {x / units:.3f} {y / units:.3f}")
        sources[name] += lines
        count = sum(len(points) for points in lines)
        print(f"bump_sources: {name} bump ({column},{row}) at {x / units:.3f} {y / units:.3f} um, "
              f"{len(lines)} straps, {count} points", file=sys.stderr)

    # Print the TOML lines of [power], one line for each strap under a pad
    for name, lines in sources.items():
        print(f"sources.{name} = [")
        for points in lines:
            text = ", ".join(f'["{args.layer}", {px / units:.3f}, {py / units:.3f}]' for px, py in points)
            print(f"  {text},")
        print("]")
        count = sum(len(points) for points in lines)
        print(f"bump_sources: {name} {len(lines)} strap pieces, {count} points", file=sys.stderr)


if __name__ == "__main__":
    main()
