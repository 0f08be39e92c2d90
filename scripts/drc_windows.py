# DRC window coverage of sign-off runs

import argparse
import hashlib
import json
import math
import multiprocessing
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy

WINDOW = 10.0
SHAPE_LIMIT = 1.0
MIN_SHAPES = 100

# Grow each window by 1 um before counting, because a clip holds every cell and
# wire that touches the window and these reach up to 0.7 um past its edge.
MARGIN = 1.0

# Place a clip by where most of its shapes fall, not by its extent. A clip over
# a black-box macro can also hold a tap cell several microns away.
MIN_SHARE = 0.9


class Unplaced(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_die(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if units is None or len(numbers) != 4:
                    raise Unplaced(f"{def_path}: cannot read DIEAREA ({line.strip()})")
                x0, y0, x1, y1 = (number / units for number in numbers)
                return x0, y0, x1, y1
    raise Unplaced(f"{def_path}: no DIEAREA")


# The windows are spread evenly between the die edges and overlap where the die
# is not a multiple of 10 um.
def window_starts(low, high):
    count = max(1, math.ceil((high - low) / WINDOW - 1e-9))
    if count == 1:
        return [low]
    step = (high - low - WINDOW) / (count - 1)
    return [low + index * step for index in range(count)]


def place_clip(gds, columns, rows):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    layout.flatten(top.cell_index(), -1, True)
    unit = layout.dbu
    boxes = []

    # gather small shapes only, since rails, straps and the boundary span the die
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            if box.width() * unit < SHAPE_LIMIT and box.height() * unit < SHAPE_LIMIT:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if len(boxes) < MIN_SHAPES:
        raise Unplaced(f"{gds}: only {len(boxes)} small shapes, too few to place the clip")
    boxes = numpy.array(boxes, dtype=float) * unit

    # count the shapes inside each window grown by the margin
    starts_x = numpy.array(columns)[:, None]
    starts_y = numpy.array(rows)[:, None]
    inside_x = (boxes[:, 0] >= starts_x - MARGIN) & (boxes[:, 2] <= starts_x + WINDOW + MARGIN)
    inside_y = (boxes[:, 1] >= starts_y - MARGIN) & (boxes[:, 3] <= starts_y + WINDOW + MARGIN)
    counts = inside_x.astype(numpy.float32) @ inside_y.astype(numpy.float32).T
    order = numpy.argsort(counts, axis=None)[::-1]
    column, row = numpy.unravel_index(order[0], counts.shape)
    best = counts[column, row]
    runner_up = counts.flat[order[1]] if counts.size > 1 else 0
    share = best / len(boxes)
    if share < MIN_SHARE or runner_up >= best:
        raise Unplaced(
            f"{gds}: the best window holds {share:.1%} of {len(boxes)} small shapes "
            f"(next best {runner_up:.0f} against {best:.0f})"
        )
    return int(column), int(row), share


def read_seed(folder, report):
    if "seed" in report:
        return str(report["seed"])
    command_file = folder / "command.txt"
    if not command_file.is_file():
        raise Unplaced(f"{folder}: report.json names no seed and there is no command.txt")
    words = command_file.read_text().split()
    if "signoff" not in words or "run" not in words:
        raise Unplaced(f"{command_file}: not a signoff run command")
    if "--seed" in words:
        return words[words.index("--seed") + 1]
    for word in words:
        if word.startswith("--seed="):
            return word.split("=", 1)[1]
    return "default"


# Place the clips of one run in parallel; each clip is read on its own.
def place_clips(clips, columns, rows, jobs):
    tasks = [(clip, columns, rows) for clip in clips]
    if jobs <= 1:
        return [place_clip(*task) for task in tasks]
    with multiprocessing.Pool(jobs) as pool:
        return pool.starmap(place_clip, tasks, chunksize=4)


def read_run(folder, root, def_override, jobs=1):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unplaced(f"{folder}: no report.json")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if not drc or "status" not in drc:
        raise Unplaced(f"{report_path}: no drc check")

    # take the window counts from the check's own note
    counts = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counts = int(match.group(1)), int(match.group(2))
    if counts is None:
        raise Unplaced(f"{report_path}: the drc check has no note of its windows")

    # check the DEF still matches the one the run read
    def_inputs = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if def_override:
        def_path = Path(def_override)
    elif len(def_inputs) == 1:
        def_path = root / def_inputs[0]
    else:
        raise Unplaced(f"{report_path}: expected one DEF among the inputs, found {len(def_inputs)}")
    def_hash = sha256(def_path)
    recorded = [name for name in def_inputs if Path(name) == Path(def_override)] if def_override else []
    if not recorded:
        recorded = def_inputs[:1]
    if recorded and report["inputs"][recorded[0]] != def_hash:
        raise Unplaced(f"{def_path}: sha256 differs from the one the run recorded")

    x0, y0, x1, y1 = read_die(def_path)
    columns = window_starts(x0, x1)
    rows = window_starts(y0, y1)
    if len(columns) * len(rows) != counts[1]:
        raise Unplaced(
            f"{folder}: a {len(columns)} x {len(rows)} grid does not match the check's {counts[1]} windows"
        )

    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if len(clips) != counts[0]:
        raise Unplaced(f"{folder}: {len(clips)} window clips, but the check ran on {counts[0]}")

    # require a finished deck log for every clip, then place them
    for clip in clips:
        log = clip.with_suffix(".log")
        if not log.is_file() or "DECK FINISHED" not in log.read_text():
            raise Unplaced(f"{clip}: the deck log is missing or unfinished")
    placed = {}
    lowest = 1.0
    for clip, (column, row, share) in zip(clips, place_clips(clips, columns, rows, jobs)):
        lowest = min(lowest, share)
        if (column, row) in placed:
            raise Unplaced(f"{clip}: same window as {placed[(column, row)].name}")
        placed[(column, row)] = clip
    progress(f"  placed {len(clips)} clips")

    violations = report.get("figures", {}).get("drc_violations")
    return {
        "folder": folder,
        "seed": read_seed(folder, report),
        "top": report.get("top"),
        "verdict": drc["status"],
        "violations": violations,
        "seconds": drc.get("seconds"),
        "def": def_path,
        "def_hash": def_hash,
        "die": (x0, y0, x1, y1),
        "columns": columns,
        "rows": rows,
        "windows": sorted(placed, key=lambda key: (key[1], key[0])),
        "lowest": lowest,
    }


def print_rows(run, keys):
    for row in sorted({key[1] for key in keys}):
        columns = sorted(key[0] for key in keys if key[1] == row)
        corners = ", ".join(f"{run['columns'][column]:.3f} (c{column:02d})" for column in columns)
        print(f"    y {run['rows'][row]:.3f} (r{row:02d}): x {corners}")


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows covered by signoff runs")
    parser.add_argument("runs", nargs="+", type=Path, help="run folders (signoff --out)")
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="repository the runs were made in")
    parser.add_argument("--def", dest="def_path", help="DEF to take DIEAREA from instead of the report's")
    parser.add_argument("--jobs", type=int, default=1, help="processes that place the clips")
    args = parser.parse_args()

    runs = []
    try:
        for folder in args.runs:
            progress(f"reading {folder}")
            runs.append(read_run(folder, args.root, args.def_path, args.jobs))
    except (Unplaced, OSError, ValueError, RuntimeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # print each run
    for run in runs:
        print(f"run {run['folder']}")
        print(f"  seed {run['seed']}, drc {run['verdict']}, {run['violations']} violations, "
              f"{run['seconds']} s in the check")
        print(f"  {len(run['windows'])} windows (lower-left corner in um; every clip has at least "
              f"{run['lowest']:.1%} of its small shapes in its window):")
        print_rows(run, run["windows"])

    # require one layout for the union
    first = runs[0]
    for run in runs[1:]:
        if (run["top"], run["def_hash"]) != (first["top"], first["def_hash"]):
            print(f"error: {run['folder']} is of another layout than {first['folder']}", file=sys.stderr)
            return 1

    covered = set()
    for run in runs:
        covered.update(run["windows"])
    grid = [(column, row) for row in range(len(first["rows"])) for column in range(len(first["columns"]))]
    missing = [key for key in grid if key not in covered]

    # measure the covered area, counting overlaps once
    scale = 1000
    x0, y0, x1, y1 = first["die"]
    die = db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
    region = db.Region()
    for column, row in covered:
        left = round(first["columns"][column] * scale)
        bottom = round(first["rows"][row] * scale)
        region.insert(db.Box(left, bottom, left + round(WINDOW * scale), bottom + round(WINDOW * scale)))
    share = (region.merged() & db.Region(die)).area() / die.area()

    print(f"union of {len(runs)} runs of {first['top']} (DEF {first['def']} sha256 {first['def_hash']})")
    print(f"  die {x1 - x0:.3f} x {y1 - y0:.3f} um, grid {len(first['columns'])} x {len(first['rows'])}")
    print(f"  covered {len(covered)} of {len(grid)} windows, {100 * share:.1f} % of the die area")
    print(f"  not covered: {len(missing)}")
    print_rows(first, missing)

    # draw the die with the number of runs on each window
    print("  runs per window (top row first, '.' for none):")
    for row in reversed(range(len(first["rows"]))):
        marks = ""
        for column in range(len(first["columns"])):
            hits = sum((column, row) in run["windows"] for run in runs)
            marks += "." if hits == 0 else str(hits) if hits < 10 else "+"
        print(f"    r{row:02d} {marks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
