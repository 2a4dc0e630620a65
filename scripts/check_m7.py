#!/usr/bin/env python3
"""M7 reservation check.

Every third M7 track (x = 0.016 + 0.192 k um from the die origin) belongs to
the top level. No M7 shape of the block, supply straps and via pads included,
may reach into such a track or its spacing (0.032 um each side of the 0.032 um
wire). Reads a DEF (with the kit's LEF files) or a GDS (M7 is 70/0, its pins
70/251). The die is the DIEAREA of a DEF or the SIZE of a LEF abstract, never
the bounding box of the shapes, which stops short of the die's east edge, so
that every track over the full width is checked. Run it with the Python that
has the klayout module.

usage: check_m7.py LAYOUT.def|LAYOUT.gds [--outline OUTLINE.def|OUTLINE.lef]
"""

import argparse
import os
import re
import sys

import klayout.db as db

# Reserved tracks, in um
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
RESERVE_EVERY = 3
WIRE_HALF = 0.016
SPACING = 0.032


def load_def(path):
    """Read a DEF with the kit's LEF files; blockages and obstructions are not shapes of the block."""
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    config.lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    config.lef_files += [os.path.join(lef_dir, "fakeram_256x128.lef")]
    config.produce_obstructions = False
    config.produce_blockages = False
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout, [info for info in map(layout.get_info, layout.layer_indexes())
                    if info.name in ("M7", "M7.PIN")]


def load_gds(path):
    """Read a GDS; M7 drawing and pin shapes are 70/0 and 70/251."""
    layout = db.Layout()
    layout.read(path)
    return layout, [db.LayerInfo(70, 0), db.LayerInfo(70, 251)]


def read_outline(path):
    """Return the die's width and height in um from a DEF's DIEAREA or a LEF's SIZE."""
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if path.endswith(".def") and words[:1] == ["UNITS"]:
                units = float(words[3])
            elif path.endswith(".def") and words[:1] == ["DIEAREA"]:
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or numbers[0] != 0 or numbers[1] != 0:
                    sys.exit(f"check_m7: FAIL, unreadable DIEAREA in {path}: {line.strip()}")
                return numbers[2], numbers[3]
            elif path.endswith(".lef") and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"check_m7: FAIL, no DIEAREA or SIZE in {path}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("layout")
    parser.add_argument("--outline")
    args = parser.parse_args()
    path = args.layout
    outline = args.outline or path
    if not outline.endswith((".def", ".lef")):
        sys.exit("check_m7: FAIL, a GDS needs --outline with the DEF or LEF that gives the die")
    die_width, die_height = read_outline(outline)
    print(f"check_m7: reading {path}, die {die_width:.3f} x {die_height:.3f} um from {outline}")
    if path.endswith(".gds") or path.endswith(".gds.gz"):
        layout, layers = load_gds(path)
    else:
        layout, layers = load_def(path)
    top = layout.top_cell()
    dbu = layout.dbu

    # Gather every M7 shape of the block, flat
    m7 = db.Region()
    for info in layers:
        index = layout.find_layer(info)
        if index is not None:
            m7.insert(db.Region(top.begin_shapes_rec(index)))
    m7.merge()
    shapes = top.bbox()
    box = db.Box(0, 0, round(die_width / dbu), round(die_height / dbu))
    print(f"check_m7: {m7.count()} merged M7 shapes; the shapes span "
          f"{shapes.width() * dbu:.3f} x {shapes.height() * dbu:.3f} um")
    if not box.contains(shapes.p1) or not box.contains(shapes.p2):
        print("check_m7: FAIL, shapes lie outside the die")
        return 1

    # Build the keep-out of every reserved track
    keep_half = round((WIRE_HALF + SPACING) / dbu)
    tracks = db.Region()
    count = 0
    x = TRACK_OFFSET
    while x < box.right * dbu:
        center = round(x / dbu)
        tracks.insert(db.Box(center - keep_half + 1, box.bottom, center + keep_half - 1, box.top))
        count += 1
        x += RESERVE_EVERY * TRACK_PITCH
    print(f"check_m7: {count} reserved tracks checked")

    # Report any shape that reaches into a keep-out
    faults = m7 & tracks
    if faults.is_empty():
        print("check_m7: PASS, no M7 shape on a reserved track")
        return 0
    print(f"check_m7: FAIL, {faults.count()} M7 shapes reach a reserved track, such as:")
    for polygon in list(faults.each())[:10]:
        fault = polygon.bbox()
        print(f"  x {fault.left * dbu:.3f} to {fault.right * dbu:.3f}, y {fault.bottom * dbu:.3f} to {fault.top * dbu:.3f} um")
    return 1


if __name__ == "__main__":
    sys.exit(main())
