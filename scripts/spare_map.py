#!/usr/bin/env python3
"""Spare cell map of a routed DEF"""

import argparse
import csv
import hashlib
import math
import re
import sys
from pathlib import Path

# One group: member name, master and count, then its tie cell
SPARE_MIX = [
    ("nand2_l", "NAND2x1_ASAP7_75t_L", 3),
    ("nor2_l", "NOR2x1_ASAP7_75t_L", 2),
    ("inv_l", "INVx1_ASAP7_75t_L", 2),
    ("aoi21_l", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21_l", "OAI21x1_ASAP7_75t_L", 1),
    ("xor2_l", "XOR2x2_ASAP7_75t_L", 2),
    ("buf_l", "BUFx2_ASAP7_75t_L", 1),
    ("dffhqn_l", "DFFHQNx1_ASAP7_75t_L", 1),
    ("nand2_sl", "NAND2x1_ASAP7_75t_SL", 1),
    ("inv_sl", "INVx1_ASAP7_75t_SL", 1),
]
SPARE_TIE = "TIELOx1_ASAP7_75t_L"

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
SPARE_NAME = re.compile(r"^(spare_g(\d{2,}))_(.+)$")
WIRED_SPARE = re.compile(r"^\s*eco_connect\s+\{?(spare_g\d{2,}_\S+?)\}?\s")


def group_members():
    members = {"tie": SPARE_TIE}
    for member, master, count in SPARE_MIX:
        for number in range(count):
            members[f"{member}{number}"] = master
    return members


def read_components(text):
    """Return the DEF's distance units and its components as (name, master, placement)."""
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")

    # Split the section into statements, each ending at its semicolon
    components = []
    errors = []
    for statement in re.split(r"(?<=;)", section.group(2)):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            errors.append(f"unparsed COMPONENTS line: {statement[:120]}")
            continue
        placement = PLACEMENT.search(match.group(3) or "")
        components.append((match.group(1), match.group(2), placement))
    if len(components) + len(errors) != int(section.group(1)):
        errors.append(f"COMPONENTS gives {section.group(1)} components, the section holds {len(components) + len(errors)}")
    return int(units.group(1)), components, errors


def read_trials(wirings):
    """Return the change cases that wire each spare, from the trials' wiring scripts."""
    taken = {}
    for wiring in wirings:
        case = wiring.parent.name
        for line in wiring.read_text().splitlines():
            match = WIRED_SPARE.match(line)
            if match:
                cases = taken.setdefault(match.group(1), [])
                if case not in cases:
                    cases.append(case)
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("csv_file", type=Path)
    parser.add_argument("--trials", nargs="*", type=Path, default=[],
                        help="wiring scripts of the spare trials (eco/CASE/wiring.tcl), to mark the spares each takes")
    args = parser.parse_args()
    taken = read_trials(args.trials)

    print(f"spare_map: reading {args.def_file}")
    data = args.def_file.read_bytes()
    digest = hashlib.sha256(data).hexdigest()
    try:
        units, components, errors = read_components(data.decode())
    except ValueError as error:
        print(f"spare_map: FAIL {args.def_file}: {error}", file=sys.stderr)
        return 1
    print(f"spare_map: {len(components)} components at {units} units per micron")

    # Sort the spares into groups, and hold each group to the mix
    expected = group_members()
    groups = {}
    rows = []
    for name, master, placement in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            errors.append(f"instance {name} is named spare_ but belongs to no group")
            continue
        group, number, member = match.groups()
        groups.setdefault(group, {})[member] = master
        if not placement:
            errors.append(f"spare {name} is not placed")
            continue
        _, x, y, orientation = placement.groups()
        rows.append((int(number), group, name, master, int(x), int(y), orientation))
    if not groups:
        errors.append("no spare cells")
    for group, members in sorted(groups.items()):
        for member, master in sorted(members.items()):
            if member not in expected:
                errors.append(f"spare {group}_{member} ({master}) is no member of the group's mix")
            elif master != expected[member]:
                errors.append(f"spare {group}_{member} is {master}, not {expected[member]}")
        missing = sorted(set(expected) - set(members))
        if missing:
            errors.append(f"group {group} lacks " + ", ".join(f"{group}_{member}" for member in missing))
    print(f"spare_map: {len(rows)} spares placed in {len(groups)} groups, where a whole group holds {len(expected)} cells")

    names = {row[2] for row in rows}
    for name in sorted(taken):
        if name not in names:
            errors.append(f"trial {' '.join(taken[name])} wires {name}, which this layout does not hold")

    if errors:
        for error in errors:
            print(f"spare_map: FAIL {error}", file=sys.stderr)
        print(f"spare_map: {len(errors)} failed in {args.def_file}, no map written", file=sys.stderr)
        return 1

    # Write the lower-left corners in microns
    decimals = max(0, math.ceil(math.log10(units)))
    rows.sort()
    with open(args.csv_file, "w", newline="") as output:
        output.write(f"# generated by scripts/spare_map.py from {args.def_file}, DEF SHA-256 {digest}\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "trial"])
        for _, group, name, master, x, y, orientation in rows:
            writer.writerow([group, name, master, f"{x / units:.{decimals}f}", f"{y / units:.{decimals}f}", orientation,
                             " ".join(taken.get(name, []))])
    print(f"spare_map: wrote {len(rows)} spares to {args.csv_file}, {sum(name in taken for name in names)} taken by trials")
    return 0


if __name__ == "__main__":
    sys.exit(main())
