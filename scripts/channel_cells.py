#!/usr/bin/env python3
"""Cells placed in the channels between neighbouring tiles of a routed top"""

import argparse
import collections
import re
import sys

FILLER = re.compile(r"FILL|TAP|DECAP")


def read_components(def_path, tile_cell):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells, tiles = [], []
    for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master == tile_cell:
            tiles.append((x, y))
        else:
            cells.append((name, master, x, y))
    return cells, tiles


def channels(tiles, width, height):
    """Gaps between neighbouring tiles of one row, as (x0, x1, y0, y1)"""
    rows = collections.defaultdict(list)
    for x, y in tiles:
        rows[round(y, 3)].append(x)
    gaps = []
    for y, xs in sorted(rows.items()):
        xs.sort()
        for left, right in zip(xs, xs[1:]):
            gaps.append((left + width, right, y, y + height))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile", default="spf_stripe")
    parser.add_argument("--tile-size", nargs=2, type=float, default=[38.286, 114.48])
    args = parser.parse_args()

    cells, tiles = read_components(args.def_path, args.tile)
    if len(tiles) < 2:
        print(f"channel_cells: FAIL, {len(tiles)} tiles of {args.tile} in {args.def_path}")
        return 1
    gaps = channels(tiles, *args.tile_size)
    if not gaps:
        print("channel_cells: FAIL, no channel between tiles found")
        return 1
    print(f"channel_cells: {len(tiles)} tiles, {len(gaps)} channels of "
          + ", ".join(sorted({f'{x1 - x0:.3f}' for x0, x1, _, _ in gaps})) + " um")

    # Sort each placed cell into its channel
    total = collections.Counter()
    for index, (x0, x1, y0, y1) in enumerate(gaps):
        found = [(n, m) for n, m, x, y in cells if x0 <= x < x1 and y0 <= y < y1 and not FILLER.search(m)]
        clocks = sum(1 for n, m in found if n.startswith("clkbuf"))
        ties = sum(1 for n, m in found if m.startswith("TIE"))
        total["clock"] += clocks
        total["tie"] += ties
        total["other"] += len(found) - clocks - ties
        print(f"channel_cells: channel {index} at x {x0:.3f} to {x1:.3f} um: {len(found)} cells, "
              f"{clocks} clock buffers, {ties} tie cells, {len(found) - clocks - ties} others")
        for name, master in found[:5]:
            if not name.startswith("clkbuf") and not master.startswith("TIE"):
                print(f"channel_cells:   {name} ({master})")

    cells_in = sum(total.values())
    print(f"channel_cells: {cells_in} cells in the channels: {total['clock']} clock buffers, "
          f"{total['tie']} tie cells, {total['other']} others")
    if cells_in:
        print("channel_cells: FAIL, the channels are not plain")
        return 1
    print("channel_cells: PASS, every channel is plain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
