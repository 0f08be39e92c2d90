"""Pin twins, threshold shares, utilization and keep-out of the final layouts"""

import argparse
import re

SLVT_SHARE = 0.32


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"twins_and_shares: FAIL can't read {path}: {error}")


def figures(text, path):
    if "layout_shares: done" not in text:
        raise SystemExit(f"twins_and_shares: FAIL {path} did not finish")
    found = {}
    for key, value in re.findall(r"^layout_shares: (?:\S+ )?(\S+) (-?[0-9.]+)$", text, re.MULTILINE):
        found[key] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--twins", required=True, help="floorplan check log of the tile")
    parser.add_argument("--tile", required=True, help="share log of the tile")
    parser.add_argument("--top", required=True, help="share log of the top")
    arguments = parser.parse_args()
    failures = []

    tile_text = read_log(arguments.tile)
    top_text = read_log(arguments.top)
    tile = figures(tile_text, arguments.tile)
    top = figures(top_text, arguments.top)
    for name, text in (("tile", tile_text), ("top", top_text)):
        source = re.search(r"^layout_shares: read (.*)$", text, re.MULTILINE)
        print(f"twins_and_shares: {name} layout {source.group(1) if source else 'unknown'}")

    # Twins, from the floorplan check's own lines
    twins_text = read_log(arguments.twins)
    looked = re.search(r"^check_floorplan pass: (\d+) pin twins looked at", twins_text, re.MULTILINE)
    misses = re.findall(r"^check_floorplan FAIL: (pin \S+ (?:is .* from .*|has no twin .*))$", twins_text, re.MULTILINE)
    print(f"twins_and_shares: twins from the floorplan check in {arguments.twins}")
    if looked is None:
        failures.append(f"the floorplan check in {arguments.twins} reported no twin count")
        twins = 0
    else:
        twins = int(looked.group(1))
        print(f"twins_and_shares: {twins} west pins looked at against {int(tile.get('west_pins', 0))} on the tile")
        if twins != int(tile.get("west_pins", -1)):
            failures.append(f"{twins} twins looked at, but the tile has {int(tile.get('west_pins', 0))} west pins")
    for miss in misses:
        print(f"twins_and_shares: twin miss: {miss}")
    if misses:
        failures.append(f"{len(misses)} east pins more than one track from their west twins")

    # Threshold share and utilization of each level
    for name, values in (("tile", tile), ("top", top)):
        for key in ("cells", "slvt_cells", "slvt_share", "utilization"):
            if key not in values:
                failures.append(f"no {key} for the {name}")
                values[key] = float("nan")
        print(f"twins_and_shares: {name} {values['slvt_cells']:.0f} SLVT of {values['cells']:.0f} cells "
              f"({100 * values['slvt_share']:.1f}%), utilization {100 * values['utilization']:.1f}%")
        if not values["slvt_share"] <= SLVT_SHARE:
            failures.append(f"{name} SLVT share {100 * values['slvt_share']:.1f}%, over {100 * SLVT_SHARE:.0f}%")

    # Keep-out of the top
    for line in re.findall(r"^layout_shares: keep-out holds .*$", top_text, re.MULTILINE):
        print(f"twins_and_shares: {line[len('layout_shares: '):]}")
    cells = top.get("keep-out_cells")
    wires = top.get("keep-out_wires")
    routed = top.get("routed_nets", 0)
    print(f"twins_and_shares: keep-out holds {cells:.0f} cells and {wires:.0f} signal nets on M1 to M4, "
          f"{routed:.0f} routed nets looked at")
    if cells is None or wires is None:
        failures.append("the keep-out was not looked at")
    else:
        if cells:
            failures.append(f"{cells:.0f} cells in the keep-out")
        if wires:
            failures.append(f"{wires:.0f} signal nets on M1 to M4 in the keep-out")
    if not routed:
        failures.append("the top layout has no routed nets, so the keep-out wires were not checked")

    verdict = "FAIL" if failures else "PASS"
    print(f"twins_and_shares: {verdict} twins {twins} looked at, {len(misses)} off track; SLVT tile "
          f"{100 * tile['slvt_share']:.1f}%, top {100 * top['slvt_share']:.1f}% (limit {100 * SLVT_SHARE:.0f}%); "
          f"utilization tile {100 * tile['utilization']:.1f}%, top {100 * top['utilization']:.1f}%; "
          f"keep-out cells {cells:.0f}, nets {wires:.0f}")
    for failure in failures:
        print(f"twins_and_shares: miss: {failure}")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
