#!/usr/bin/env python3
"""Endpoint slack by class"""

import argparse
import re
import sys
from pathlib import Path

TILE_NORTH = r"(rst_n|ctl_enable|ctl_context(\[\d+\])?|scan_en)"

# Rules on (startpoint, endpoint), first match wins
TILE_RULES = [
    ("scan", None, r"(scan_out\S*|\S+/SI)"),
    ("scan", r"scan_in\S*", None),
    ("north controls and rst_n", TILE_NORTH, None),
    ("north controls and rst_n", None, r"\S+/SE"),
    ("west inputs", r"w_\S+", None),
    ("east outputs", None, r"e_\S+"),
    ("multiplier stages", None, r"u_pe\d+\.(g_mul\.|multiply_r)\S+"),
    ("adders and flags into R3", None, r"u_pe\d+\.(alu_\w+|compare)_r3\S*"),
    ("result select into R4 and R5", None, r"u_pe\d+\.((alu_\w+|compare)_r4|(data|cond)_r5)\S*"),
    ("crossbar", None, r"u_pe\d+\.(a|b|pass_data)_r\d\S*"),
    ("predicate", None, r"u_pe\d+\.(pass_cond|use)_r\d\S*"),
    ("contexts and configuration", None, r"(u_pe\d+\.opcode_r2|u_ctx\d+\.|cfg_\w+_r1|write_\w+_r1)\S*"),
    ("north controls and rst_n", None, r"(ctl_enable_q|ctl_context_q|enable_r\d|u_cg_r\d\.)\S*"),
    ("west inputs", None, r"((data|cond)_r1|(valid|last)_r[1-4])\S*"),
    ("east outputs", None, r"(valid|last)_r5\S*"),
]

MEMORY = r"u_(inbuf|outbuf|cfgstore)_(hi|lo)\.u_macro/\S+"

TOP_RULES = [
    ("scan", None, r"(scan_out\S*|\S+/SI|u_stripe\d/scan_in\S*)"),
    ("scan", r"scan_in\S*", None),
    ("stream ports", r"(s|m)_axis_\S+", None),
    ("stream ports", None, r"(s|m)_axis_\S+"),
    ("reset", r"(rst_n|u_reset_sync\.\S+)", None),
    ("tile 0 and tile 7 boundaries", None, r"u_stripe0/w_\S+"),
    ("tile 0 and tile 7 boundaries", r"u_stripe7/\S+", None),
    ("skip controller", None, r"u_stripe\d/(rst_n|ctl_\S+|scan_en)"),
    ("tile to tile", r"u_stripe\d/\S+", r"u_stripe\d/\S+"),
    ("memory reads and writes", None, MEMORY),
    ("memory reads and writes", MEMORY, None),
    ("feeder", None, r"u_(feeder|credit_return\d)\.\S+"),
    ("parser", None, r"u_parser\.\S+"),
    ("configuration store", None, r"u_loader\.\S+"),
    ("skip controller", None, r"u_(skip|ctl_chain\d)\.\S+"),
    ("drain", None, r"u_(drain|ackq)\.\S+"),
    ("memory reads and writes", None, r"u_(inbuf|outbuf|cfgstore)(_hi|_lo)?\.\S+"),
    ("reset", None, r"(u_reset_sync\.|release_q)\S+"),
]

SESSIONS = [("setup", "func", "SS"), ("hold", "func", "SS"), ("hold", "func", "FF"),
            ("hold", "shift", "SS"), ("hold", "shift", "FF")]

END = re.compile(r"end (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$")
WORST = re.compile(r"worst (setup|hold) (-?\d+\.\d+) (\d+) (\d+)$")


def classify(rules, start, end):
    for name, start_pattern, end_pattern in rules:
        if start_pattern and not re.fullmatch(start_pattern, start):
            continue
        if end_pattern and not re.fullmatch(end_pattern, end):
            continue
        return name
    return "unclassed"


def read_listing(path):
    if not path.is_file():
        sys.exit(f"classes: missing input {path}")
    ends = {"setup": [], "hold": []}
    totals = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if finished:
            sys.exit(f"classes: {path}:{number}: text after the end mark")
        if match := END.fullmatch(line):
            check, slack, end, start = match.groups()
            ends[check].append((float(slack), start, end))
        elif match := WORST.fullmatch(line):
            check, worst, count, failing = match.groups()
            totals[check] = (float(worst), int(count), int(failing))
        elif line.startswith("session "):
            continue
        elif line == "done":
            finished = True
        else:
            sys.exit(f"classes: {path}:{number}: cannot parse {line!r}")
    if not finished:
        sys.exit(f"classes: {path}: no end mark, the listing is cut short")
    for check, found in ends.items():
        if check not in totals:
            sys.exit(f"classes: {path}: no {check} total")
        worst, count, failing = totals[check]
        if count != len(found) or failing != sum(slack < 0 for slack, _, _ in found):
            sys.exit(f"classes: {path}: {check} lists {len(found)} endpoints, its total says {count}")
    return ends


def table(rules, ends):
    classes = {}
    for slack, start, end in ends:
        entry = classes.setdefault(classify(rules, start, end), [None, 0.0, 0, 0])
        entry[0] = slack if entry[0] is None else min(entry[0], slack)
        entry[3] += 1
        if slack < 0:
            entry[1] += slack
            entry[2] += 1
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("folder", type=Path, help="folder with MODE_CORNER/endpoints.txt")
    parser.add_argument("--failing", type=Path, help="write every failing endpoint with its class here")
    args = parser.parse_args()
    rules = TILE_RULES if args.level == "tile" else TOP_RULES

    listings = {}
    for _, mode, corner in SESSIONS:
        key = f"{mode}_{corner}"
        if key not in listings:
            listings[key] = read_listing(args.folder / key / "endpoints.txt")

    failing_lines = []
    for check, mode, corner in SESSIONS:
        ends = listings[f"{mode}_{corner}"][check]
        classes = table(rules, ends)
        print(f"\n{args.level} {check} {mode} {corner}: {len(ends)} endpoints")
        print(f"  {'class':32} {'worst ns':>10} {'TNS ns':>10} {'failing':>8} {'endpoints':>10}")
        for name in sorted(classes, key=lambda name: classes[name][0]):
            worst, total, failing, count = classes[name]
            print(f"  {name:32} {worst:10.4f} {total:10.4f} {failing:8d} {count:10d}")
        failing_total = sum(entry[2] for entry in classes.values())
        print(f"  {'all':32} {min(entry[0] for entry in classes.values()):10.4f} "
              f"{sum(entry[1] for entry in classes.values()):10.4f} {failing_total:8d} {len(ends):10d}")
        for slack, start, end in ends:
            if slack < 0:
                failing_lines.append(f"{check} {mode} {corner} {slack:.6f} {classify(rules, start, end)!r} {start} {end}")

    if args.failing:
        args.failing.write_text("".join(line + "\n" for line in failing_lines))
        print(f"\nclasses: wrote {len(failing_lines)} failing endpoints to {args.failing}")


if __name__ == "__main__":
    main()
