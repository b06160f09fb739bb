#!/usr/bin/env python3
# Spare cells of each revision B change

import argparse
import re
import sys
from collections import defaultdict

CHANGES = ("toggle_change", "outside_change")
LIMIT = 30
KINDS = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "mux2": "sg13g2_mux2_1",
    "flop": "sg13g2_sdfrbpq_1",
}
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"revb_gates: cannot read {path}: {error}")
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"revb_gates: no cells read from {path}")
    print(f"revb_gates: {len(cells)} cells in {path}")
    return cells


def read_table(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"revb_gates: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"revb_gates: {path}:{number}: expected change, role, instance, kind and cell: {line!r}")
        rows.append(fields)
    if not rows:
        sys.exit(f"revb_gates: {path} lists no cells")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="build/flow_b/reports/revb_spares.rpt")
    parser.add_argument("--base", default="build/flow/final.v")
    parser.add_argument("--eco", default="build/flow_b/final.v")
    args = parser.parse_args()
    faults = []

    # Read the ECO's table and both netlists
    rows = read_table(args.table)
    base = read_netlist(args.base)
    eco = read_netlist(args.eco)

    # Compare the cell lists
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in base.keys() & eco.keys() if base[name][0] != eco[name][0])
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        if names:
            faults.append(f"{len(names)} cells {label}: {' '.join(names[:5])}")

    # Find the cells whose pins moved
    rewired = {}
    for name in base.keys() & eco.keys():
        moved = {pin for pin in eco[name][1] if base[name][1].get(pin) != eco[name][1].get(pin)}
        if moved:
            rewired[name] = moved
    print(f"revb_gates: {len(rewired)} cells have pins on other nets than in revision A")

    # Check each listed cell
    used = defaultdict(list)
    for change, role, name, kind, master in rows:
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if change not in CHANGES:
            faults.append(f"{name}: unknown change {change}")
        if not match or match.group(2) != kind or KINDS.get(kind) != master:
            faults.append(f"{name} ({master}) of {change} is not a spare {kind}")
        elif name not in eco or eco[name][0] != master:
            faults.append(f"{name} of {change} is not a {master} in {args.eco}")
        elif name not in rewired:
            faults.append(f"{name} of {change} is not connected to the change")
        used[change].append((name, kind, role))

    # Check the rewired cells
    # A revision A cell may only have an input moved onto a change's net; every driving cell must be a listed spare.
    listed = {row[2] for row in rows}
    for name, pins in sorted(rewired.items()):
        if name in listed:
            continue
        if pins & OUTPUTS or re.fullmatch(r"spare_\d+_\w+", name):
            faults.append(f"{name} drives or reads a changed net but is not listed: pins {' '.join(sorted(pins))}")
        else:
            print(f"revb_gates: revision A load moved to a new net: {name} {' '.join(sorted(pins))}")

    # Count each change
    for change in CHANGES:
        cells = used.get(change, [])
        counts = defaultdict(int)
        for name, kind, role in cells:
            counts[kind] += 1
            print(f"revb_gates: {change:15s} {name:18s} {kind:6s} {role}")
        summary = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind])
        gates = len(cells) - counts["flop"]
        print(f"revb_gates: {change}: {len(cells)} cells ({summary}), {gates} gates")
        if not cells:
            faults.append(f"{change} uses no spare cell")
        if len(cells) >= LIMIT:
            faults.append(f"{change} uses {len(cells)} cells, {LIMIT} or more")

    for fault in faults:
        print(f"revb_gates: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("revb_gates: PASS both changes use spare cells alone, under 30 each")


if __name__ == "__main__":
    main()
