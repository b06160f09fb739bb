#!/usr/bin/env python3
# Placement picture from instance boxes

import struct
import sys
import zlib

import numpy

UNIT_COLORS = {
    "lane[0]": (230, 120, 40),
    "lane[1]": (240, 200, 40),
    "u_fetch": (220, 60, 60),
    "u_solver": (80, 170, 240),
    "u_edge": (60, 200, 200),
    "u_loader": (160, 100, 220),
    "u_outpack": (240, 90, 200),
    "u_regs": (200, 200, 200),
}
BANK_COLOR = (110, 200, 90)
SPARE_COLOR = (255, 255, 255)
OTHER_COLOR = (120, 120, 120)
MACRO_COLOR = (70, 80, 100)
BACKGROUND = (15, 15, 20)

# Clock-tree picture: the tree's own cells and wires by part. Routing-violation map: cells dimmed, each violation
# coloured by its layer.
PART_COLORS = {
    "clock_cell": (60, 60, 66),
    "clock_trunk": (255, 70, 60),
    "clock_builder": (240, 200, 40),
    "clock_balance": (60, 220, 230),
    "clock_gate": (230, 90, 230),
    "drc_cell": (45, 45, 50),
    "drc_Metal1": (255, 255, 255),
    "drc_Metal2": (255, 60, 60),
    "drc_Metal3": (60, 230, 60),
    "drc_Metal4": (70, 140, 255),
    "drc_Metal5": (255, 220, 40),
    "drc_TopMetal1": (255, 120, 255),
}


def color_of(unit):
    if unit in PART_COLORS:
        return PART_COLORS[unit]
    if unit.startswith("drc_"):
        return (255, 140, 0)
    if unit.startswith("bank["):
        return BANK_COLOR
    if unit.startswith("spare"):
        return SPARE_COLOR
    return UNIT_COLORS.get(unit, OTHER_COLOR)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def draw(lines, png_path, width):
    _, x_min, y_min, x_max, y_max, _ = lines[0]
    x_min, y_min, x_max, y_max = (int(value) for value in (x_min, y_min, x_max, y_max))
    scale = width / (x_max - x_min)
    height = int(round((y_max - y_min) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    # Paint macros first, then cells over the halos
    for wanted in ("macro", "cell"):
        for kind, unit, *corners in lines[1:]:
            if kind != wanted:
                continue
            left, bottom, right, top = (int(value) for value in corners)
            column_0 = int((left - x_min) * scale)
            column_1 = max(column_0 + 1, int((right - x_min) * scale))
            row_0 = height - max(1, int((top - y_min) * scale))
            row_1 = max(row_0 + 1, height - int((bottom - y_min) * scale))
            image[row_0:row_1, column_0:column_1] = MACRO_COLOR if kind == "macro" else color_of(unit)

    # Then wires, as straight lines from a driver to each load (records "line UNIT X0 Y0 X1 Y1")
    for kind, unit, *corners in lines[1:]:
        if kind != "line":
            continue
        x_0, y_0, x_1, y_1 = (int(value) for value in corners)
        steps = max(1, int(max(abs(x_1 - x_0), abs(y_1 - y_0)) * scale))
        for step in range(steps + 1):
            column = int((x_0 + (x_1 - x_0) * step / steps - x_min) * scale)
            row = height - 1 - int((y_0 + (y_1 - y_0) * step / steps - y_min) * scale)
            if 0 <= row < height and 0 <= column < width:
                image[row, column] = color_of(unit)

    write_png(png_path, image)
    print(f"draw_placement: {len(lines) - 1} instances drawn, {width} x {height} px")


def main():
    boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(boxes_path) as boxes:
        draw([line.split() for line in boxes], png_path, width)


if __name__ == "__main__":
    main()
