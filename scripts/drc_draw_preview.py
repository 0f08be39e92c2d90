# Windows that a DRC draw has clipped, read while it runs
#
# The sign-off's drc check writes every clip (drc/windowN.gds) before the deck
# runs on them, so the windows of a draw are known a minute or two after it
# starts. This script places the clips of each folder on the window grid, as
# scripts/drc_windows.py does for finished runs, and counts the windows that
# the folders given with --covered have not drawn yet. It only helps to choose
# seeds: a draw counts towards the coverage only once its run has finished and
# scripts/drc_windows.py has read its report.

import argparse
import re
import sys
from pathlib import Path

import drc_windows


def clip_windows(folder, columns, rows, expect, jobs, cache):
    saved = cache / f"{folder.name}.windows" if cache else None
    if saved and saved.is_file():
        return {tuple(int(word) for word in line.split()) for line in saved.read_text().splitlines()}
    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if len(clips) != expect:
        raise drc_windows.Unplaced(f"{folder}: {len(clips)} clips, expected {expect}")
    windows = set()
    for clip, (column, row, _share) in zip(clips, drc_windows.place_clips(clips, columns, rows, jobs)):
        if (column, row) in windows:
            raise drc_windows.Unplaced(f"{clip}: a second clip of window c{column:02d} r{row:02d}")
        windows.add((column, row))
    if saved:
        saved.write_text("".join(f"{column} {row}\n" for column, row in sorted(windows)))
    return windows


def main():
    parser = argparse.ArgumentParser(description="Count the new windows of DRC draws from their clips")
    parser.add_argument("folders", nargs="+", type=Path, help="run folders whose clips are written")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for its DIEAREA")
    parser.add_argument("--covered", nargs="*", type=Path, default=[], help="run folders drawn already")
    parser.add_argument("--expect", type=int, required=True, help="clips that a whole draw writes")
    parser.add_argument("--jobs", type=int, default=1, help="processes that place the clips")
    parser.add_argument("--cache", type=Path, help="folder that keeps each folder's windows once placed")
    args = parser.parse_args()

    try:
        x0, y0, x1, y1 = drc_windows.read_die(args.def_path)
        columns = drc_windows.window_starts(x0, x1)
        rows = drc_windows.window_starts(y0, y1)
        covered = set()
        for folder in args.covered:
            covered |= clip_windows(folder, columns, rows, args.expect, args.jobs, args.cache)
        print(f"covered by {len(args.covered)} folders: {len(covered)} of {len(columns) * len(rows)} windows")
        for folder in args.folders:
            windows = clip_windows(folder, columns, rows, args.expect, args.jobs, args.cache)
            print(f"{folder}: {len(windows)} windows, {len(windows - covered)} new")
    except (drc_windows.Unplaced, OSError, ValueError, RuntimeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
