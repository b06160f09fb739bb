#!/usr/bin/env python3
# Patch rectangles of routed nets

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
PATCH = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # Read the NETS section
    try:
        lines = open(args.def_file).read().split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0].splitlines()
    except (OSError, IndexError) as error:
        sys.exit(f"def_patches: cannot read the nets of {args.def_file}: {error}")

    # Write each patch as net, layer and its box in database units
    # A patch is given as offsets from the point before it.
    count = 0
    net = None
    with open(args.out, "w") as out:
        for line in lines:
            entry = ENTRY.match(line)
            if entry:
                net = entry.group(1)
            for layer, x, y, x0, y0, x1, y1 in PATCH.findall(line):
                x, y = int(x), int(y)
                out.write(f"{net} {layer} {x + int(x0)} {y + int(y0)} {x + int(x1)} {y + int(y1)}\n")
                count += 1
    print(f"def_patches: {count} patches in {args.def_file}")


if __name__ == "__main__":
    main()
