#!/usr/bin/env python3
"""GDS of a routed block

Usage: gds_merge.py DEF GDS, with PLATFORM_DIR, TECH_LEF, SC_LEFS and
optionally GDS_FILES and GDS_ALLOW_EMPTY in the environment
"""

import os
import sys

import klayout.db as db


def fail(text):
    print(f"gds_merge: FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split()
    cell_gds = os.environ.get("GDS_FILES", "").split() or [
        os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "SL", "R")]

    # Take the kit's layer map and reader settings. Cell layouts come from the
    # LVT, SLVT and RVT GDS unless GDS_FILES names others.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False
    lefdef.paths_relative_to_cwd = True

    # Load the cell layouts that replace the LEF views
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds_merge: read {library.cells()} cells from {path}")
    lefdef.macro_layouts = libraries
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells after reading {def_file}")
    top = tops[0]
    print(f"gds_merge: read {def_file}, top cell {top.name}")

    # Every placed cell must have a drawn layout. The kit ships the memories
    # as abstracts only, so the cells named in GDS_ALLOW_EMPTY stay empty.
    allowed = set(os.environ.get("GDS_ALLOW_EMPTY", "").split())
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if cell.name in allowed:
                print(f"gds_merge: {cell.name} has no layout and is kept as an empty cell")
            else:
                empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    # Count the routing on each metal layer as a sanity check
    shapes = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.datatype == 0 and info.layer in (19, 20, 30, 40, 50, 60):
            shapes += top.shapes(layer).size()
    if shapes == 0:
        fail("the top cell holds no wires")

    layout.write(gds_file)
    print(f"gds_merge: wrote {gds_file} with {len(list(top.each_child_cell()))} cell masters and {shapes} wires in the top cell")


if __name__ == "__main__":
    main()
