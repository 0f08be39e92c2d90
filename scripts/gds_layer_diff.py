#!/usr/bin/env python3
"""Masks that a metal-only change touches

Usage: gds_layer_diff.py RELEASED.gds TRIAL.gds --def TRIAL.def [--report FILE]

Compares the two layouts layer by layer: the top cell's placements, and the
shapes of the top cell and its vias (routes, pins and supplies). A
change on any layer below the first metal, or in the placements or the cells'
own layouts, fails. The DRC windows of the sign-off's grid that hold a changed
shape are listed, for the choice of DRC draws.
"""

import argparse
import sys

import klayout.db as db

import drc_windows

# Metal and via layers of the kit's GDS layer map, M1 to M9 and V1 to V8
MASKS = {19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
         50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}


def fail(text):
    print(f"gds_layer_diff: FAIL: {text}")
    sys.exit(1)


def top_cell(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    print(f"gds_layer_diff: read {path}, top cell {tops[0].name}")
    return layout, tops[0]


def is_via(cell):
    return cell.name.startswith("VIA_")


def placements(layout, cell):
    return sorted((layout.cell(inst.cell_index).name, str(inst.dcplx_trans))
                  for inst in cell.each_inst() if not is_via(layout.cell(inst.cell_index)))


def cell_digest(layout, cell):
    counts = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts.append((info.layer, info.datatype, cell.shapes(layer).size(), str(cell.bbox_per_layer(layer))))
    return sorted(counts)


def layer_shapes(layout, cell):
    placed = [other.cell_index() for other in layout.each_cell()
              if not is_via(other) and other.cell_index() != cell.cell_index()]
    shapes = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        routes = cell.begin_shapes_rec(layer)
        routes.unselect_cells(placed)
        region = db.Region(routes)
        texts = sorted(str(shape.text) for shape in cell.shapes(layer).each() if shape.is_text())
        shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS of one block layer by layer")
    parser.add_argument("released")
    parser.add_argument("trial")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the trial, for its DIEAREA")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    released, released_top = top_cell(args.released)
    trial, trial_top = top_cell(args.trial)
    if released_top.name != trial_top.name:
        fail(f"top cells {released_top.name} and {trial_top.name}")
    dbu = trial.dbu

    # Placements and the cells' own layouts must be the released ones
    if placements(released, released_top) != placements(trial, trial_top):
        fail("the top cell's placements differ")
    print(f"gds_layer_diff: {len(placements(trial, trial_top))} placements equal")
    released_cells = {cell.name: cell for cell in released.each_cell()
                      if cell.cell_index() != released_top.cell_index() and not is_via(cell)}
    for cell in trial.each_cell():
        if cell.cell_index() == trial_top.cell_index() or is_via(cell):
            continue
        if cell.name not in released_cells:
            fail(f"cell {cell.name} is new")
        if cell_digest(trial, cell) != cell_digest(released, released_cells[cell.name]):
            fail(f"the layout of cell {cell.name} differs")
    print(f"gds_layer_diff: {len(released_cells)} cell layouts equal")

    # Shapes of the top cell, layer by layer
    before = layer_shapes(released, released_top)
    after = layer_shapes(trial, trial_top)
    x0, y0, x1, y1 = drc_windows.read_die(args.def_path)
    columns = drc_windows.window_starts(x0, x1)
    rows = drc_windows.window_starts(y0, y1)
    empty = (db.Region(), [])
    lines = []
    base_changed = []
    windows = set()
    for key in sorted(set(before) | set(after)):
        region_before, texts_before = before.get(key, empty)
        region_after, texts_after = after.get(key, empty)
        changed = region_before ^ region_after
        if changed.is_empty() and texts_before == texts_after:
            continue
        name = MASKS.get(key[0], "base")
        if name == "base":
            base_changed.append(key)
        removed = (region_before - region_after).area() * dbu * dbu
        added = (region_after - region_before).area() * dbu * dbu
        lines.append(f"{name:5s} {key[0]:3d}/{key[1]:<3d} {changed.count():7d} {removed:10.3f} {added:10.3f}"
                     f" {'texts differ' if texts_before != texts_after else ''}")
        for polygon in changed.each_merged():
            box = polygon.bbox()
            for column, start_x in enumerate(columns):
                if box.right * dbu < start_x or box.left * dbu > start_x + drc_windows.WINDOW:
                    continue
                for row, start_y in enumerate(rows):
                    if box.top * dbu < start_y or box.bottom * dbu > start_y + drc_windows.WINDOW:
                        continue
                    windows.add((column, row))

    table = ["mask  layer     pieces removed_um2  added_um2"] + lines
    table.append("windows " + " ".join(f"c{column:02d}r{row:02d}" for column, row in sorted(windows)))
    for line in table:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(table) + "\n")
    if base_changed:
        fail(f"base layers differ: {base_changed}")
    if not lines:
        fail("no layer differs")
    print(f"gds_layer_diff: PASS {len(lines)} layers differ, all metal or via, in {len(windows)} windows")


if __name__ == "__main__":
    main()
