#!/usr/bin/env python3
"""M7 reservation check.

Every third M7 track (x = 0.016 + 0.192 k um from the die origin) belongs to
the top level. No M7 shape of the block, supply straps and via pads included,
may reach into such a track or its spacing (0.032 um each side of the 0.032 um
wire). Reads a DEF (with the kit's LEF files) or a GDS (M7 is 70/0, its pins
70/251). Run it with the Python that has the klayout module.

usage: check_m7.py LAYOUT.def|LAYOUT.gds
"""

import os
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


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    print(f"check_m7: reading {path}")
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
    box = top.bbox()
    print(f"check_m7: {m7.count()} merged M7 shapes in a die of "
          f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} um")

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
