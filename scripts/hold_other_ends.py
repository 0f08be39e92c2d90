# Where the hold cells of the class "other" lead
#
# scripts/hold_buffers.tcl classes a hold cell by the pins at which its chain
# of hold cells and buffers ends, and a cell that ends at a gate's input is
# "other". This script reads a routed DEF, finds those hold cells in the same
# way (every end a logic gate's input, none a flop, clock gate, memory, tile
# or port) and counts them by the gate's master and by what the gate drives:
# its loads' module and master. Exit 1 when the DEF has no hold cell.

import argparse
import collections
import re
import sys

HOLD = re.compile(r"hold\d+")
END_MASTERS = ("DFF", "SDF", "ASYNC", "ICG", "fake", "spf_stripe")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", components))
    connections = {}
    pins_of = collections.defaultdict(list)
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            connections[match.group(1)] = pins
            for instance, pin in pins:
                pins_of[instance].append((pin, match.group(1)))
    return masters, connections, pins_of


def short(master):
    return re.sub(r"_ASAP7.*", "", master)


def module(instance):
    return re.split(r"[\\\[$.]", instance)[0]


def main():
    parser = argparse.ArgumentParser(description="Where the hold cells of the class other lead")
    parser.add_argument("def_path", help="a routed DEF")
    args = parser.parse_args()
    try:
        masters, connections, pins_of = read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"error: {args.def_path}: {error}", file=sys.stderr)
        return 1

    # follow a cell's output through hold cells and buffers to its ends
    def ends(instance):
        found = []
        for pin, net in pins_of[instance]:
            if pin != "Y":
                continue
            for load, load_pin in connections[net]:
                if load == instance:
                    continue
                master = masters.get(load, "PIN")
                if HOLD.fullmatch(load) or master.startswith("BUF"):
                    found += ends(load)
                else:
                    found.append((load, master, load_pin))
        return found

    holds = [name for name in masters if HOLD.fullmatch(name)]
    if not holds:
        print(f"error: {args.def_path}: no hold cell", file=sys.stderr)
        return 1
    other = 0
    leads = collections.Counter()
    for hold in holds:
        found = ends(hold)
        if not found or any(load == "PIN" or master.startswith(END_MASTERS) for load, master, _ in found):
            continue
        other += 1
        for gate, master, _pin in found:
            loads = set()
            for pin, net in pins_of[gate]:
                if pin == "Y":
                    loads |= {f"{module(load)} {short(masters.get(load, 'PIN'))}"
                              for load, _ in connections[net] if load != gate}
            leads[(short(master), ", ".join(sorted(loads)))] += 1
    print(f"{args.def_path}: {len(holds)} hold cells, {other} of the class other")
    for (master, loads), count in leads.most_common():
        print(f"  {count} ends at {master} driving {loads}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
