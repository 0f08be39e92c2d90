#!/usr/bin/env python3
# Spare detour table

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--wires", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

CORNERS = (("ss", "max"), ("ff", "min"))
DETOUR = re.compile(r"detour (p\d+) (max|min) wire (\S+) arrival (-?[\d.]+) reference (-?[\d.]+) added (-?[\d.]+)$")
DONE = re.compile(r"spare_path: (\d+) paths timed$")
LIBERTY_NOISE = re.compile(r"Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.$")

errors = []

# Read the list of paths
with open(os.path.join(args.dir, "shapes.txt")) as shapes_file:
    shapes = [line.rstrip("\n").split("\t") for line in shapes_file if line.strip()]
if not shapes or shapes[0][1] != "reference" or any(len(row) != 5 for row in shapes):
    sys.exit("detour_table FAIL: shapes.txt is empty or malformed")
paths = {row[0]: row[1:] for row in shapes[1:]}

# Read every run. Any line that is neither a result nor the kit's known
# Liberty warning fails the table, so that a warning about the parasitics is
# never passed over.
added = {}
for corner, delay in CORNERS:
    for wire in args.wires:
        log = os.path.join(args.dir, f"{corner}_wire_{wire}.log")
        if not os.path.isfile(log):
            errors.append(f"{log}: missing")
            continue
        seen, done = set(), False
        with open(log) as lines:
            for number, line in enumerate(lines, 1):
                line = line.rstrip("\n")
                match = DETOUR.match(line)
                if match:
                    path, line_delay, line_wire = match.group(1, 2, 3)
                    if path not in paths or path in seen or line_delay != delay or line_wire != wire:
                        errors.append(f"{log}:{number}: unexpected result '{line}'")
                        continue
                    seen.add(path)
                    added[corner, wire, path] = float(match.group(6))
                elif DONE.match(line) and int(DONE.match(line).group(1)) == len(shapes):
                    done = True
                elif not LIBERTY_NOISE.match(line):
                    errors.append(f"{log}:{number}: unparsed line '{line}'")
        if not done:
            errors.append(f"{log}: run did not finish")
        for path in sorted(set(paths) - seen):
            errors.append(f"{log}: no result for {path}")

if errors:
    for error in errors:
        print(f"detour_table FAIL: {error}")
    if os.path.exists(args.out):
        os.remove(args.out)
    sys.exit(1)

# Take the worst arc of each shape: the largest late delay and the smallest
# early one
order, wire_forms = [], {}
for path, (shape, flavour, arc, form) in paths.items():
    if shape not in order:
        order.append(shape)
    wire_forms[shape] = form


def worst(shape, flavour, corner, wire):
    candidates = [(added[corner, wire, path], arc) for path, (name, kind, arc, form) in paths.items()
                  if name == shape and kind == flavour]
    if not candidates:
        return None
    return max(candidates) if corner == "ss" else min(candidates)


def figure(result):
    return "-" if result is None else f"{result[0]:.1f}"


rows = []
for shape in order:
    for wire in args.wires:
        results = {(corner, flavour): worst(shape, flavour, corner, wire)
                   for corner, _ in CORNERS for flavour in ("LVT", "SLVT")}
        arcs = []
        for corner, _ in CORNERS:
            lvt, slvt = results[corner, "LVT"], results[corner, "SLVT"]
            arc = lvt[1]
            if slvt is not None and slvt[1] != lvt[1]:
                arc += f", SLVT {slvt[1]}"
            arcs.append(arc)
        rows.append([shape, wire_forms[shape].format(wire),
                     figure(results["ss", "LVT"]), figure(results["ss", "SLVT"]),
                     figure(results["ff", "LVT"]), figure(results["ff", "SLVT"])] + arcs)

header = ["Shape", "Wire", "Late LVT", "Late SLVT", "Early LVT", "Early SLVT", "Late arc", "Early arc"]
widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    text = []
    for k, cell in enumerate(cells):
        text.append(cell.rjust(widths[k]) if 2 <= k <= 5 else cell.ljust(widths[k]))
    return "  ".join(text).rstrip()


with open(args.out, "w") as out:
    out.write("Delay added by spare cells, in ps (written by scripts/spares/detour_table.py)\n\n")
    out.write("Late: SS Liberty, 1.05 derate, latest of both edges. Early: FF Liberty, 0.95 derate,\n"
              "earliest of both edges. Both against the same path without spares.\n\n")
    out.write(rule + "\n" + line(header) + "\n" + rule + "\n")
    previous = None
    for row in rows:
        if previous is not None and row[0] != previous:
            out.write("\n")
        out.write(line(row) + "\n")
        previous = row[0]
    out.write(rule + "\n")

    # Repeat the NAND2 through input A alone, the arc of the earlier table
    out.write("\nNAND2x1 through input A alone, late at SS, LVT and SLVT:\n\n")
    for wire in args.wires:
        figures = [f"{added['ss', wire, path]:6.1f}" for path, (name, kind, arc, form) in paths.items()
                   if name == "NAND2x1" and arc == "A"]
        out.write(f"  2 x {wire:>2} um  {'  '.join(figures)}\n")
print(open(args.out).read(), end="")
