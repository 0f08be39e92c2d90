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


def read_pin_order(path):
    """Rows of a pin order file as (side, layer, offset in um, pin, twin or None)"""
    text = read_log(path)
    rows = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("block", "die", "core", "tracks"):
            continue
        if fields[0] not in ("west", "east", "north") or len(fields) != 6:
            raise SystemExit(f"twins_and_shares: FAIL line {number} of {path} is not understood: {line}")
        side, layer, _track, offset, pin, twin = fields
        rows.append((side, layer, float(offset), pin, None if twin == "-" else twin))
    if not rows:
        raise SystemExit(f"twins_and_shares: FAIL {path} lists no pins")
    return rows


def read_def_pins(path):
    """Die box and each signal pin's layer and box, in database units"""
    text = read_log(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.MULTILINE | re.DOTALL)
    if not (units and die and section):
        raise SystemExit(f"twins_and_shares: FAIL {path} has no units, die area or PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise SystemExit(f"twins_and_shares: FAIL unparsed pin statement in {path}: {statement.strip()[:80]}")
        name = tokens[1].replace("\\", "")
        if "SPECIAL" in tokens or ("USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND")):
            continue
        try:
            layer = tokens[tokens.index("LAYER") + 1]
            box = [int(tokens[i]) for i in (tokens.index("(", tokens.index("LAYER")) + offset for offset in (1, 2, 5, 6))]
            placement = next(i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER"))
            x, y = int(tokens[placement + 2]), int(tokens[placement + 3])
            orient = tokens[placement + 5]
        except (ValueError, IndexError, StopIteration):
            raise SystemExit(f"twins_and_shares: FAIL unparsed pin {name} in {path}")
        if orient != "N":
            raise SystemExit(f"twins_and_shares: FAIL pin {name} in {path} has orientation {orient}, which is not read here")
        pins[name] = (layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def pin_misses(rows, dbu, die, pins):
    """Pins of the order away from their layer, edge or offset, and twins off their west pin's track"""
    misses = []
    placed = 0
    twins_on_track = 0

    def miss(name, side, layer, offset):
        if name not in pins:
            return f"pin {name} is not in the layout"
        pin_layer, (x0, y0, x1, y1) = pins[name]
        on_edge = {"west": x0 == die[0], "east": x1 == die[2], "north": y1 == die[3]}[side]
        along = (x0 + x1) / 2 if side == "north" else (y0 + y1) / 2
        if pin_layer != layer or not on_edge or abs(along - offset * dbu) > 0.5:
            return (f"pin {name} is on {pin_layer} at ({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f}), "
                    f"not on {layer} on the {side} edge at {offset:.3f} um")
        return None

    for side, layer, offset, pin, twin in rows:
        pin_miss = miss(pin, side, layer, offset)
        if pin_miss:
            misses.append(pin_miss)
        else:
            placed += 1
        if not twin:
            continue
        twin_miss = miss(twin, "east", layer, offset)
        if twin_miss:
            misses.append(f"{twin_miss}, the track of its twin {pin}")
        else:
            placed += 1
        if not pin_miss and not twin_miss:
            twins_on_track += 1
    listed = {name for row in rows for name in row[3:] if name}
    misses += [f"pin {name} of the layout is not in the pin order" for name in sorted(set(pins) - listed)]
    return placed, twins_on_track, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--twins", required=True, help="floorplan check log of the tile")
    parser.add_argument("--tile", required=True, help="share log of the tile")
    parser.add_argument("--top", required=True, help="share log of the top")
    parser.add_argument("--pins", default="pins/spf_stripe.pins", help="committed pin order of the tile")
    parser.add_argument("--def", dest="def_file", help="routed tile layout; by default the one the floorplan check read")
    arguments = parser.parse_args()
    failures = []

    tile_text = read_log(arguments.tile)
    top_text = read_log(arguments.top)
    tile = figures(tile_text, arguments.tile)
    top = figures(top_text, arguments.top)
    for name, text in (("tile", tile_text), ("top", top_text)):
        source = re.search(r"^layout_shares: read (.*)$", text, re.MULTILINE)
        print(f"twins_and_shares: {name} layout {source.group(1) if source else 'unknown'}")

    # Pins of the routed tile against the committed pin order
    twins_text = read_log(arguments.twins)
    checked = re.search(r"^check_floorplan: .* in (\S+)$", twins_text, re.MULTILINE)
    def_file = arguments.def_file or (checked.group(1) if checked else None)
    if def_file is None:
        raise SystemExit(f"twins_and_shares: FAIL the floorplan check in {arguments.twins} did not finish")
    rows = read_pin_order(arguments.pins)
    dbu, die, pins = read_def_pins(def_file)
    placed, twins, misses = pin_misses(rows, dbu, die, pins)
    pairs = sum(1 for row in rows if row[4])
    listed = len(rows) + pairs
    print(f"twins_and_shares: {def_file} against {arguments.pins}: {placed} of {listed} pins at their place, "
          f"{twins} of {pairs} twins on their west pin's track")
    for miss in misses:
        print(f"twins_and_shares: pin miss: {miss}")
    if misses:
        failures.append(f"{len(misses)} pin misses against {arguments.pins}")
    if not pairs:
        failures.append(f"{arguments.pins} has no twins")
    west = sum(1 for row in rows if row[0] == "west")
    if west != int(tile.get("west_pins", -1)):
        failures.append(f"{arguments.pins} lists {west} west pins, but the tile has {int(tile.get('west_pins', 0))}")

    # The floorplan check must have read the same file and found the same
    read = re.search(r"^check_floorplan (?:pass|FAIL): \d+ of \d+ pins at their place in (\S+)$", twins_text, re.MULTILINE)
    if read is None or read.group(1) != arguments.pins:
        failures.append(f"the floorplan check in {arguments.twins} did not read {arguments.pins}")
    looked = re.search(r"^check_floorplan (?:pass|FAIL): (\d+) pin twins looked at, (\d+) on their west pin's track",
                       twins_text, re.MULTILINE)
    pin_fails = re.findall(r"^check_floorplan FAIL: (pin .*)$", twins_text, re.MULTILINE)
    print(f"twins_and_shares: floorplan check in {arguments.twins}: "
          + (f"{looked.group(2)} of {looked.group(1)} twins on track" if looked else "no twin count"))
    for line in pin_fails:
        print(f"twins_and_shares: floorplan check miss: {line}")
    if looked is None or (int(looked.group(1)), int(looked.group(2))) != (pairs, twins):
        failures.append(f"the floorplan check in {arguments.twins} does not agree on the twins")
    if pin_fails:
        failures.append(f"{len(pin_fails)} pin misses in the floorplan check")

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
    print(f"twins_and_shares: {verdict} twins {twins} of {pairs} on the same track, pins {placed} of {listed} at their place; SLVT tile "
          f"{100 * tile['slvt_share']:.1f}%, top {100 * top['slvt_share']:.1f}% (limit {100 * SLVT_SHARE:.0f}%); "
          f"utilization tile {100 * tile['utilization']:.1f}%, top {100 * top['utilization']:.1f}%; "
          f"keep-out cells {cells:.0f}, nets {wires:.0f}")
    for failure in failures:
        print(f"twins_and_shares: miss: {failure}")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
