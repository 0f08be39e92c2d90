#!/usr/bin/env python3
"""Power by group from the sign-off's instance power table."""

import csv
import re
import sys

GROUPS = ["flops", "clock buffers", "clock gates", "hold buffers", "other buffers",
          "combinational", "spares", "memories", "tiles", "fill and taps"]


def group_of(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memories"
    if cell == "spf_stripe":
        return "tiles"
    if instance.startswith("spare_"):
        return "spares"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if instance.startswith(("clkbuf", "clk_", "clkload")):
        return "clock buffers"
    if cell.startswith(("BUF", "HB")):
        return "other buffers"
    return "combinational"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py build/signoff/NAME/power/instances.tsv")
    totals = {group: [0, 0.0, 0.0] for group in GROUPS}
    with open(sys.argv[1], newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w", "leakage_w"} <= set(rows.fieldnames):
            sys.exit(f"power_groups: {sys.argv[1]} has no instance, cell, total_w and leakage_w columns")
        for row in rows:
            try:
                watts = float(row["total_w"])
                leakage = float(row["leakage_w"])
            except ValueError:
                sys.exit(f"power_groups: unreadable power for {row['instance']}: {row['total_w']} {row['leakage_w']}")
            entry = totals[group_of(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += watts
            entry[2] += leakage
    count = sum(entry[0] for entry in totals.values())
    if count == 0:
        sys.exit(f"power_groups: {sys.argv[1]} lists no instances")
    print(f"{'group':<16}{'instances':>10}{'mW':>10}{'leakage mW':>12}")
    for group in GROUPS:
        instances, watts, leakage = totals[group]
        print(f"{group:<16}{instances:>10}{watts * 1e3:>10.3f}{leakage * 1e3:>12.4f}")
    print(f"{'total':<16}{count:>10}{sum(entry[1] for entry in totals.values()) * 1e3:>10.3f}"
          f"{sum(entry[2] for entry in totals.values()) * 1e3:>12.4f}")


if __name__ == "__main__":
    main()
