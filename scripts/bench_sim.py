#!/usr/bin/env python3
"""Run a level's testbench runs in the four-state simulator"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--sim", required=True, help="command with @FILES@, @TOP@ and @INC@")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("\n".join(design["files"] + args.models + bench["files"]) + "\n")

    # Run each plusarg line of the sign-off's bench list
    failed = []
    edges = {}
    for plusargs in bench["plusargs"]:
        label = "_".join(re.sub(r"^\+\w+=", "", word) for word in plusargs.split() if not word.startswith("+period"))
        command = (args.sim.replace("@FILES@", str(files)).replace("@TOP@", bench["top"])
                   .replace("@INC@", str(out)))
        command = shlex.split(command) + plusargs.split()
        log = out / f"{label}.log"
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text()
        verdicts = re.findall(r"^BENCH (PASS|FAIL).*$", text, re.M)
        rises = re.findall(r"s_axis_tready rises on rising edge (\d+)", text)
        edges[label] = rises
        line = next((l for l in text.splitlines() if l.startswith("BENCH ")), "no BENCH line")
        if verdicts != ["PASS"] or result.returncode != 0:
            failed.append(label)
        print(f"bench_sim: {design['top']} {label}: {line} (exit {result.returncode})", flush=True)

    # Sum up
    runs = len(bench["plusargs"])
    all_rises = [edge for rises in edges.values() for edge in rises]
    if all_rises:
        seventh = sum(1 for edge in all_rises if edge == "7")
        print(f"bench_sim: {design['top']} s_axis_tready rose on edge 7 in {seventh} of {len(all_rises)} resets")
    print(f"bench_sim: {design['top']} {runs - len(failed)} of {runs} runs passed")
    if failed:
        print(f"bench_sim: FAIL {design['top']}: {' '.join(failed)}")
        return 1
    print(f"bench_sim: PASS {design['top']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
