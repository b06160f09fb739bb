#!/usr/bin/env python3
# Routed nets of revision B against revision A

import argparse
import re
import sys


def read_nets(path, section):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"revb_wires: cannot read {path}: {error}")
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"revb_wires: no {section} section in {path}")
    nets = {}
    for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        nets[name] = " ".join(entry.split())
    print(f"revb_wires: {len(nets)} {section.lower()} in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("changed", help="file naming the nets that the ECO changed, one a line")
    args = parser.parse_args()
    try:
        changed = set(open(args.changed).read().split())
    except OSError as error:
        sys.exit(f"revb_wires: cannot read {args.changed}: {error}")
    faults = []

    # Compare every net and special net
    for section in ("NETS", "SPECIALNETS"):
        base = read_nets(args.base, section)
        revision = read_nets(args.revision, section)
        same = [name for name in base if revision.get(name) == base[name]]
        differ = sorted(name for name in base if name in revision and revision[name] != base[name])
        gone = sorted(set(base) - set(revision))
        new = sorted(set(revision) - set(base))
        print(f"revb_wires: {section}: {len(same)} identical, {len(differ)} differ, {len(new)} new, "
              f"{len(gone)} gone")
        unexpected = [name for name in differ + new if name not in changed] + gone
        if unexpected:
            faults.append(f"{len(unexpected)} {section.lower()} differ that the ECO did not change: "
                          f"{' '.join(unexpected[:10])}")
        for name in differ + new:
            if name in changed:
                print(f"revb_wires: changed {name}")

    for fault in faults:
        print(f"revb_wires: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("revb_wires: PASS every net that the ECO did not change has its revision A wiring")


if __name__ == "__main__":
    main()
