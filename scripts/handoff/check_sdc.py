"""Hand-off constraints against the project's own"""

import argparse
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"check_sdc: FAIL can't read {path}: {error}")


def slacks(path):
    """Worst setup and hold slack of each corner, in ps"""
    found = {}
    for line in read(path).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            raise SystemExit(f"check_sdc: FAIL unparsed line in {path}: {line}")
        found[fields[0]] = (float(fields[1]), float(fields[2]))
    if sorted(found) != ["ff", "ss", "tt"]:
        raise SystemExit(f"check_sdc: FAIL {path} has corners {sorted(found)}, not ss, tt and ff")
    return found


def read_messages(log, sdc):
    """Warnings and errors that a session printed while it read the constraints"""
    text = read(log)
    start = text.find(f"handoff_sdc: reading {sdc}\n")
    end = text.find(f"handoff_sdc: read {sdc}\n")
    if start < 0 or end < start:
        return [f"{log} does not show {sdc} read to its end"]
    return [line for line in text[start:end].splitlines() if re.match(r"\s*(\[)?(Warning|Error|WARNING|ERROR)", line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off constraints")
    parser.add_argument("--log", required=True, help="log of the fresh session that read them")
    parser.add_argument("--slack", required=True, help="worst slack with the hand-off constraints")
    parser.add_argument("--project-slack", required=True, help="worst slack with the project's constraints")
    arguments = parser.parse_args()
    failures = []

    # Stand alone: a title, and nothing sourced or installed
    lines = read(arguments.sdc).splitlines()
    if not lines or not re.match(r"# \S+ \S+ mode constraints for hand-off, written by ", lines[0]):
        failures.append("the first line is not the title")
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*source\b", line) or re.search(r"/opt/|signoff|at_mean_arrival|mean_clock_arrival", line):
            failures.append(f"line {number} leans on another file or tool: {line.strip()[:100]}")
    budgets = sum(1 for line in lines if re.match(r"set_(input|output)_delay ", line))
    print(f"check_sdc: {arguments.sdc}: {len(lines)} lines, {budgets} port delays")
    if not budgets:
        failures.append("no port delays")

    # Read cleanly in a fresh session
    for message in read_messages(arguments.log, arguments.sdc):
        failures.append(f"reading it: {message.strip()}")

    # Same worst slack as the project's constraints at every corner
    handoff = slacks(arguments.slack)
    project = slacks(arguments.project_slack)
    for corner in ("ss", "tt", "ff"):
        for kind, index in (("setup", 0), ("hold", 1)):
            ours, theirs = handoff[corner][index], project[corner][index]
            same = abs(ours - theirs) < 0.0005
            print(f"check_sdc: {corner} {kind} {ours:.3f} ps hand-off, {theirs:.3f} ps project"
                  + ("" if same else "  <- differs"))
            if not same:
                failures.append(f"{corner} {kind} slack {ours:.3f} ps against {theirs:.3f} ps")

    print(f"check_sdc: {'FAIL' if failures else 'PASS'} {arguments.sdc}")
    for failure in failures:
        print(f"check_sdc: miss: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
