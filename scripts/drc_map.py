#!/usr/bin/env python3
# Routing-violation map

import collections
import re
import sys

import draw_placement

VIOLATION = re.compile(r"violation type: (.+)")
BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def read_violations(path):
    violations = []
    kind = None
    with open(path) as report:
        for line in report:
            found = VIOLATION.search(line)
            if found:
                kind = found.group(1).strip()
                continue
            found = BOX.search(line)
            if found:
                if kind is None:
                    raise SystemExit(f"drc_map: box without a violation type in {path}: {line.strip()}")
                x_0, y_0, x_1, y_1 = (float(value) for value in found.groups()[:4])
                violations.append((kind, found.group(5), (x_0 + x_1) / 2, (y_0 + y_1) / 2))
                kind = None
            elif line.strip().startswith("bbox"):
                raise SystemExit(f"drc_map: unparsed line in {path}: {line.strip()}")
    return violations


def area_of(x, y, banks, macros, array):
    west, south, east, north, column = array
    for left, bottom, right, top in macros:
        if left <= x <= right and bottom <= y <= top:
            return "over a bank" if (left, bottom, right, top) in banks else "over a solver memory"
    if x < west:
        return "loader strip"
    if x <= east:
        return "bank channels" if south <= y <= north else "strips north and south"
    if x <= east + column:
        return "crossbar column"
    return "east region"


def main():
    boxes_path, report_path, png_path, width, column = sys.argv[1:6]
    with open(boxes_path) as boxes:
        lines = [line.split() for line in boxes]
    dbu = int(lines[0][5])
    macros, banks = [], set()
    for kind, name, *corners in lines[1:]:
        if kind == "macro":
            box = tuple(int(value) / dbu for value in corners)
            macros.append(box)
            if name.startswith("bank"):
                banks.add(box)
    if not banks:
        raise SystemExit("drc_map: no bank macro in the boxes")
    array = (min(box[0] for box in banks), min(box[1] for box in banks), max(box[2] for box in banks),
             max(box[3] for box in banks), float(column))

    violations = read_violations(report_path)
    print(f"drc_map: {len(violations)} violations in {report_path}")

    # Count by area and layer
    counts = collections.Counter()
    layers = sorted({layer for _, layer, _, _ in violations})
    for kind, layer, x, y in violations:
        counts[area_of(x, y, banks, macros, array), layer] += 1
    areas = sorted({area for area, _ in counts}, key=lambda area: -sum(counts[area, layer] for layer in layers))
    print(f"{'area':24s}" + "".join(f"{layer:>10s}" for layer in layers) + f"{'total':>10s}")
    for area in areas:
        row = [counts[area, layer] for layer in layers]
        print(f"{area:24s}" + "".join(f"{value:10d}" for value in row) + f"{sum(row):10d}")
    kinds = collections.Counter(kind for kind, _, _, _ in violations)
    for kind, count in kinds.most_common():
        print(f"drc_map: {count:8d} {kind}")

    # Draw each violation as a 6 um square over the dimmed layout
    grow = 3 * dbu
    for kind, layer, x, y in violations:
        lines.append(["cell", f"drc_{layer}", str(int(x * dbu - grow)), str(int(y * dbu - grow)),
                      str(int(x * dbu + grow)), str(int(y * dbu + grow))])
    draw_placement.draw(lines, png_path, int(width))


if __name__ == "__main__":
    main()
