# Cells between the tiles of a routed top
#
# Reads the top's DEF and counts the nets that join one tile's east pins to
# another tile's west pins: those that are wire alone, and those that pass a
# cell of the top on the way, by the cell's master and the tile pin. A net
# of a tile's east pin that reaches no tile is left out. Exit 1 when the DEF
# holds no component or net section, or no net between two tiles.

import argparse
import collections
import re
import sys

TILE = re.compile(r"u_stripe\d+")


def sections(text):
    if "\nCOMPONENTS" not in text or "\nNETS " not in text:
        raise ValueError("no COMPONENTS or NETS section")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", components))
    connections = {}
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            head = entry.split("+")[0]
            connections[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return masters, connections


def main():
    parser = argparse.ArgumentParser(description="Count cells between the tiles of a routed top")
    parser.add_argument("def_path", help="the top's routed DEF")
    args = parser.parse_args()

    try:
        with open(args.def_path) as stream:
            masters, connections = sections(stream.read())
    except (OSError, ValueError) as error:
        print(f"error: {args.def_path}: {error}", file=sys.stderr)
        return 1

    pins_of = collections.defaultdict(list)
    for net, pins in connections.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))

    direct = 0
    buffered = collections.Counter()
    for net, pins in connections.items():
        east = [(i, p) for i, p in pins if TILE.fullmatch(i) and p.startswith("e_")]
        if not east:
            continue
        if any(TILE.fullmatch(i) and p.startswith("w_") for i, p in pins):
            direct += 1
            continue
        # follow each cell on the net one stage to a tile's west pin
        for instance, _pin in pins:
            if TILE.fullmatch(instance):
                continue
            for _out, next_net in pins_of[instance]:
                if next_net == net:
                    continue
                west = [(i, p) for i, p in connections[next_net] if TILE.fullmatch(i) and p.startswith("w_")]
                if west:
                    buffered[(masters.get(instance, "?"), re.sub(r"\[\d+\]", "", east[0][1]))] += 1

    if direct == 0 and not buffered:
        print(f"error: {args.def_path}: no net between two tiles", file=sys.stderr)
        return 1
    print(f"{args.def_path}: {direct} nets between tiles of wire alone, "
          f"{sum(buffered.values())} through one cell")
    for (master, pin), count in sorted(buffered.items()):
        print(f"  {count} through {master} from {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
