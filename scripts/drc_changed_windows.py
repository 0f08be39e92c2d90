#!/usr/bin/env python3
"""DRC windows of a metal-only change that sign-off runs have drawn

Usage: drc_changed_windows.py --masks MASKS.txt --def TRIAL.def [--jobs N] RUN...

MASKS.txt is the table of scripts/gds_layer_diff.py, whose last line lists the
windows that hold a changed shape. Each RUN is a sign-off folder with a drc
check on the trial's layout. Every changed window must be drawn by a run that
passed, or the script fails.
"""

import argparse
import re
import sys
from pathlib import Path

import drc_windows


def changed_windows(path):
    for line in Path(path).read_text().splitlines():
        if line.startswith("windows"):
            return {(int(column), int(row)) for column, row in re.findall(r"c(\d+)r(\d+)", line)}
    raise ValueError(f"{path}: no line of windows")


def main():
    parser = argparse.ArgumentParser(description="Check that DRC runs drew every window a change touches")
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--masks", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the trial's DEF, which the runs read")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    try:
        wanted = changed_windows(args.masks)
        runs = [drc_windows.read_run(folder, Path.cwd(), args.def_path, args.jobs) for folder in args.runs]
    except (drc_windows.Unplaced, OSError, ValueError, RuntimeError) as error:
        print(f"drc_changed_windows: FAIL {error}")
        return 1
    if not wanted:
        print("drc_changed_windows: FAIL no changed window listed")
        return 1

    failures = 0
    for run in runs:
        drawn = wanted & set(run["windows"])
        print(f"{run['folder']}: seed {run['seed']}, drc {run['verdict']}, {run['violations']} violations, "
              f"draws {len(drawn)} of the {len(wanted)} changed windows")
        if run["verdict"] != "pass":
            failures += 1
    covered = set()
    for run in runs:
        if run["verdict"] == "pass":
            covered |= wanted & set(run["windows"])
    for column, row in sorted(wanted):
        mark = "drawn" if (column, row) in covered else "NOT DRAWN"
        print(f"  c{column:02d}r{row:02d} {mark}")
    missing = wanted - covered
    if failures or missing:
        print(f"drc_changed_windows: FAIL {len(missing)} changed windows not drawn by a passing run, "
              f"{failures} runs not passing")
        return 1
    print(f"drc_changed_windows: PASS all {len(wanted)} changed windows drawn by passing runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
