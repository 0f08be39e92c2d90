#!/usr/bin/env python3
"""Worst setup paths by stage"""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PIN = re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) [\^v] (\S+) \((\S+)\)$")
NOTE = re.compile(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)(?: [\^v])?\s+(.+)$")
TIME = re.compile(r"\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$")
FILLER = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVOURS[match.group(1)] if match else "other"


def split_paths(text, source):
    paths = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not paths:
        sys.exit(f"paths: no path in {source}")
    return paths


def read_path(block, source):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    lines = block.splitlines()
    begin = next((at for at, line in enumerate(lines) if line.startswith("-----")), None)
    if begin is None:
        sys.exit(f"paths: {source}: no table in the path to {end}")

    stages = []
    launch = None
    external = 0.0
    arrival = slack = None
    last_instance = None
    for line in lines[begin + 1:]:
        if arrival is None:
            if match := TIME.fullmatch(line):
                arrival = float(match.group(1))
                continue
            if match := PIN.fullmatch(line):
                delay, time, pin, master = match.groups()
                instance = pin.rsplit("/", 1)[0] if "/" in pin else None
                if launch is None:
                    # the launch point: a register clock pin or an input port
                    launch = float(time) - float(delay) if master == "in" else float(time)
                    if master == "in":
                        stages.append(("wire", pin, "port", float(delay)))
                    last_instance = instance
                    continue
                kind = "cell" if instance is not None and instance == last_instance else "wire"
                stages.append((kind, pin, master, float(delay)))
                last_instance = instance
                continue
            if match := NOTE.fullmatch(line):
                delay, time, what = match.groups()
                if what == "input external delay":
                    external = float(delay)
                elif what.startswith("clock ") or what.startswith("time borrowed"):
                    pass
                else:
                    sys.exit(f"paths: {source}: cannot parse {line!r}")
                continue
            if line.strip():
                sys.exit(f"paths: {source}: cannot parse {line!r}")
        elif match := TIME.fullmatch(line):
            if match.group(2).startswith("slack"):
                slack = float(match.group(1))
    if launch is None or arrival is None or slack is None:
        sys.exit(f"paths: {source}: the path to {end} is cut short")
    return {"start": start, "end": end, "slack": slack, "launch": launch, "arrival": arrival,
            "external": external, "stages": stages}


def summary(path):
    logic = sum(delay for kind, _, master, delay in path["stages"] if kind == "cell" and not master.startswith("HB"))
    padding = sum(delay for kind, _, master, delay in path["stages"] if kind == "cell" and master.startswith("HB"))
    wire = sum(delay for kind, _, _, delay in path["stages"] if kind == "wire")
    cells = [master for kind, _, master, _ in path["stages"] if kind == "cell"]
    counts = {}
    for master in cells:
        counts[flavour(master)] = counts.get(flavour(master), 0) + 1
    return logic, wire, padding, len([master for master in cells if master.startswith("HB")]), counts


def shares(def_path):
    if not def_path.is_file():
        sys.exit(f"paths: missing input {def_path}")
    counts = {}
    inside = False
    for line in def_path.open():
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if not match:
            continue
        instance, master = match.groups()
        if instance.startswith("spare_") or FILLER.fullmatch(master.split("_ASAP7")[0]) or "_ASAP7_75t_" not in master:
            continue
        counts[flavour(master)] = counts.get(flavour(master), 0) + 1
    if not inside or not counts:
        sys.exit(f"paths: no standard cells found in {def_path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="report_checks output with input pins")
    parser.add_argument("--def", dest="def_path", type=Path, help="layout for the threshold shares")
    parser.add_argument("--count", type=int, default=10, help="worst paths to list, over all path groups")
    parser.add_argument("--stages", action="store_true", help="print every stage")
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"paths: missing input {args.report}")
    paths = [read_path(block, args.report) for block in split_paths(args.report.read_text(), args.report)]
    print(f"paths: {len(paths)} paths in {args.report}, the {args.count} worst listed")
    if len(paths) < args.count:
        sys.exit(f"paths: only {len(paths)} paths in {args.report}")
    paths = sorted(paths, key=lambda path: path["slack"])[:args.count]
    print(f"{'rank':>4} {'slack':>8} {'path':>7} {'logic':>7} {'wire':>7} {'hold':>7} {'input':>7} "
          f"{'HB':>3} {'SLVT':>4} {'LVT':>4} {'RVT':>4}  start -> end (ns)")
    for rank, path in enumerate(paths, 1):
        logic, wire, padding, hold_cells, counts = summary(path)
        total = path["arrival"] - path["launch"]
        print(f"{rank:4d} {path['slack']:8.4f} {total:7.4f} {logic:7.4f} {wire:7.4f} {padding:7.4f} "
              f"{path['external']:7.4f} {hold_cells:3d} {counts.get('SLVT', 0):4d} {counts.get('LVT', 0):4d} "
              f"{counts.get('RVT', 0):4d}  {path['start']} -> {path['end']}")
        if args.stages:
            for kind, pin, master, delay in path["stages"]:
                print(f"       {kind:4} {delay:7.4f} {pin} {master} {flavour(master) if kind == 'cell' else ''}")

    if args.def_path:
        counts = shares(args.def_path)
        total = sum(counts.values())
        parts = ", ".join(f"{name} {counts.get(name, 0)} ({100 * counts.get(name, 0) / total:.1f}%)"
                          for name in ("SLVT", "LVT", "RVT", "other"))
        print(f"shares: {total} standard cells in {args.def_path}: {parts}")


if __name__ == "__main__":
    main()
