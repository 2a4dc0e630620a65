#!/usr/bin/env python3
"""Stream a final DEF to GDS with the platform's layer map.

Reads the DEF with the kit's LEF files under the layer map of the platform's
KLayout technology, then puts the standard cells' own layouts in place of
their LEF abstracts. The SRAM macro (fakeram_256x128) has no layout in the
kit, so it stays an empty cell of its outline, as sign-off takes it: a black
box. Any other cell without a layout stops the run. Run it with the Python
that has the klayout module.

usage: stream_gds.py FINAL.def FINAL.gds
"""

import os
import sys

import klayout.db as db

# Cells that the kit ships without a layout
EMPTY_ALLOWED = ("fakeram_256x128",)


def masters(def_path):
    """Return the cell names that the DEF's components use."""
    names = set()
    in_components = False
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"] and len(words) > 2:
                names.add(words[2])
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))

    # Take the reader options and layer map from the platform's technology
    # Its LEF paths count from the DEF's folder, so the LEF files are named here.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(platform, "lef")
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    config.lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    config.lef_files += [os.path.join(lef_dir, "fakeram_256x128.lef")]
    config.read_lef_with_def = False

    # Read the DEF
    print(f"stream_gds: reading {def_path}")
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Replace each cell's abstract by the kit's layout of it
    # Reading a GDS into the layout merges its cells by name: the abstract's
    # shapes are cleared first, so that only the drawn layout is left.
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in gds_files:
        print(f"stream_gds: merging {os.path.basename(path)}")
        layout.read(path)

    # Stop on any placed cell that has no layout, other than the SRAM
    missing = sorted(masters(def_path) - drawn)
    for name in missing:
        if name.startswith(EMPTY_ALLOWED):
            print(f"stream_gds: {name} has no layout in the kit and stays a black box")
    missing = [name for name in missing if not name.startswith(EMPTY_ALLOWED)]
    if missing:
        print(f"stream_gds: FAIL, no layout for {len(missing)} cells, such as {missing[:5]}")
        return 1

    # Drop the library cells that the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Write the GDS
    layout.write(gds_path)
    print(f"stream_gds: wrote {gds_path}, top cell {top.name}, "
          f"{top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
