# Lane unit bench vectors

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import lane  # noqa: E402

PRIO_FIXED_0 = 0
PRIO_FIXED_1 = 1
PRIO_RANDOM = 2

LIMIT_OPEN = 0
LIMIT_WINDOW = 1
LIMIT_TIGHT = 2


# Fit the eight parameters to four corners in normalized coordinates
def homography(corners, cols, rows):
    grid = [(0, 0), (cols, 0), (cols, rows), (0, rows)]
    matrix = []
    rhs = []
    for (u, v), (x, y) in zip(grid, corners):
        u /= 32.0
        v /= 32.0
        x /= 256.0
        y /= 256.0
        matrix.append([u, v, 1, 0, 0, 0, -u * x, -v * x])
        rhs.append(x)
        matrix.append([0, 0, 0, u, v, 1, -u * y, -v * y])
        rhs.append(y)
    return lane.to_q428(np.linalg.solve(np.array(matrix), np.array(rhs)))


# Affine grid with module steps (dx, dy) along u and v from the top-left corner
def affine(origin, step_u, step_v):
    return lane.to_q428([step_u[0] * 32 / 256, step_v[0] * 32 / 256, origin[0] / 256,
                         step_u[1] * 32 / 256, step_v[1] * 32 / 256, origin[1] / 256, 0.0, 0.0])


def image_of(seed, kind="ramp"):
    rng = np.random.default_rng(seed)
    if kind == "blocks":
        # Blocks of 20 x 20 px at two levels with a little noise, so most tiles are flat
        levels = np.where(rng.integers(0, 2, (10, 13)) == 1, 45, 205)
        blocks = np.kron(levels, np.ones((20, 20)))[:192, :256]
        noise = rng.integers(-4, 5, (192, 256))
        return np.clip(blocks + noise, 0, 255).astype(np.uint8)
    ramp = np.add.outer(np.arange(192) * 0.6, np.arange(256) * 0.4)
    noise = rng.integers(0, 96, (192, 256))
    return ((ramp + noise) % 256).astype(np.uint8)


CASES = [
    dict(name="grid_plain", cols=32, rows=32, mode=0, prio=PRIO_FIXED_0, limit=LIMIT_WINDOW, seed=11,
         h=homography([(40, 20), (210, 30), (200, 175), (50, 165)], 32, 32)),
    dict(name="grid_edges", cols=20, rows=20, mode=0, prio=PRIO_FIXED_1, limit=LIMIT_OPEN, seed=12,
         h=homography([(-10, -8), (262, -4), (268, 197), (-6, 200)], 20, 20)),
    dict(name="grid_probe_high", cols=32, rows=32, mode=0, prio=PRIO_FIXED_0, limit=LIMIT_OPEN, seed=13,
         h=affine((254.46875, 190.46875), (1 / 16, 0), (0, 1 / 16))),
    dict(name="grid_probe_low", cols=32, rows=32, mode=0, prio=PRIO_FIXED_1, limit=LIMIT_OPEN, seed=14,
         h=affine((-1.03125, -1.03125), (1 / 16, 0), (0, 1 / 16))),
    dict(name="grid_conflict", cols=14, rows=14, mode=0, prio=PRIO_RANDOM, limit=LIMIT_WINDOW, seed=15,
         h=affine((60, 10), (8, 4), (-4, 8))),
    dict(name="grid_upright", cols=12, rows=10, mode=0, prio=PRIO_FIXED_1, limit=LIMIT_TIGHT, seed=16,
         h=affine((7, 3), (16, 0), (0, 16))),
    dict(name="grid_random", cols=24, rows=20, mode=0, prio=PRIO_RANDOM, limit=LIMIT_WINDOW, seed=19,
         h=lane.to_q428(list(np.random.default_rng(19).uniform(-1.5, 1.5, 6))
                        + list(np.random.default_rng(20).uniform(-0.4, 0.4, 2)))),
    dict(name="grid_flat", cols=24, rows=24, mode=0, prio=PRIO_RANDOM, limit=LIMIT_WINDOW, seed=21, image="blocks",
         h=homography([(30, 15), (225, 25), (215, 180), (40, 170)], 24, 24)),
    dict(name="timing_flat", cols=24, rows=24, mode=1, prio=PRIO_FIXED_0, limit=LIMIT_OPEN, seed=22, image="blocks",
         h=homography([(30, 15), (225, 25), (215, 180), (40, 170)], 24, 24)),
    dict(name="timing_plain", cols=32, rows=32, mode=1, prio=PRIO_FIXED_0, limit=LIMIT_OPEN, seed=17,
         h=homography([(40, 20), (210, 30), (200, 175), (50, 165)], 32, 32)),
    dict(name="timing_edges", cols=9, rows=11, mode=1, prio=PRIO_RANDOM, limit=LIMIT_OPEN, seed=18,
         h=homography([(-12, -6), (250, 2), (262, 199), (4, 190)], 9, 11)),
]


def expected(case, lane_index, lanes, image, tiles):
    records = []
    h = case["h"]
    if case["mode"] == 0:
        for col, row, m, n in lane.walk_points(case["cols"], case["rows"], lane_index, lanes):
            result = lane.sample(h, m, n, image, tiles, True)
            records.append(((row << 5) | col, result))
    else:
        for axis in lane.timing_axes(lane_index, lanes):
            points = lane.timing_points(case["cols"], case["rows"], axis)
            for index, m, n in points:
                result = lane.sample(h, m, n, image, tiles, False)
                last = index == len(points) - 1
                records.append(((axis << 9) | (last << 8) | index, result))
    return records


def pack(tag, result):
    word = tag
    word = (word << 1) | result["bit"]
    word = (word << 9) | result["threshold"]
    word = (word << 16) | result["value"]
    word = (word << 20) | (result["x_c"] & 0xFFFFF)
    word = (word << 20) | (result["y_c"] & 0xFFFFF)
    return f"{word:020x}"


def write_case(case, lanes, folder):
    os.makedirs(folder, exist_ok=True)
    image = image_of(case["seed"], case.get("image", "ramp"))
    tiles = lane.tile_table(image)
    counts = []
    outsides = []
    for lane_index in range(3):
        records = expected(case, lane_index, lanes, image, tiles) if lane_index < lanes else []
        counts.append(len(records))
        outsides.append(sum(result["outside"] for _, result in records))
        with open(os.path.join(folder, f"expect_{lane_index}.hex"), "w") as handle:
            for tag, result in records:
                handle.write(pack(tag, result) + "\n")
            if not records:
                handle.write("0" * 20 + "\n")
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for value in case["h"]:
            handle.write(f"{value & 0xFFFFFFFF:08x}\n")
        for value in [case["cols"], case["rows"], case["mode"], case["prio"], case["limit"]] + counts + outsides:
            handle.write(f"{value:08x}\n")
    words = lane.bank_words(image)
    with open(os.path.join(folder, "banks.hex"), "w") as handle:
        for bank in range(lane.BANKS):
            for addr in range(512):
                handle.write(f"{int(words[bank, addr]):016x}\n")
    with open(os.path.join(folder, "tiles.hex"), "w") as handle:
        for low, high in tiles:
            handle.write(f"{(high << 8) | low:04x}\n")
    flat = sum(record != own for record, own in zip(tiles, lane.own_tiles(image)))
    return counts, sum(outsides), flat


# Projection corner cases: saturation, denominators out of range, every shift
def write_projection(folder, count, seed):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(seed)
    rows = []
    limit = 1 << (lane.ACCUMULATOR_BITS - 1)
    for index in range(count):
        kind = index % 4
        if kind == 0:
            h = [int(x) for x in rng.integers(-(1 << 31), 1 << 31, 8)]
            nx, ny, nd = lane.accumulate(h, int(rng.integers(0, 256)), int(rng.integers(0, 256)))
        elif kind == 1:
            nd = int(rng.integers(1 << 24, 1 << 32))
            span = min(nd << 2, limit)
            nx = int(rng.integers(-span, span))
            ny = int(rng.integers(-span, span))
        elif kind == 2:
            scale = int(rng.integers(24, 32))
            nd = int(rng.integers(1 << scale, 1 << (scale + 1)))
            nx = int(rng.integers(-limit, limit)) >> int(rng.integers(0, 34))
            ny = int(rng.integers(-limit, limit)) >> int(rng.integers(0, 34))
        else:
            nd = int(rng.choice([0, -1, -limit, (1 << 24) - 1, 1 << 24, (1 << 32) - 1, 1 << 32, limit - 1,
                                 1 << 28, (1 << 28) - 1]))
            nx = int(rng.choice([0, -1, limit - 1, -limit, 1 << 28, -(1 << 28), (1 << 31) - 1, -(1 << 31)]))
            ny = int(rng.integers(-limit, limit))
        assert all(-limit <= value < limit for value in (nx, ny, nd))
        x_c, y_c = lane.project(nx, ny, nd)
        rows.append((nx, ny, nd, int(x_c), int(y_c)))
    with open(os.path.join(folder, "projection.hex"), "w") as handle:
        for nx, ny, nd, x_c, y_c in rows:
            word = 0
            for value, bits in [(nx, 34), (ny, 34), (nd, 34), (x_c, 20), (y_c, 20)]:
                word = (word << bits) | (value & ((1 << bits) - 1))
            handle.write(f"{word:036x}\n")
    return len(rows)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2, 3])
    arguments = parser.parse_args()
    for lanes in arguments.lanes:
        for case in CASES:
            folder = os.path.join(arguments.output, f"lanes{lanes}", case["name"])
            counts, outside, flat = write_case(case, lanes, folder)
            print(f"vectors: {lanes} lanes, {case['name']}: samples {counts[:lanes]}, outside {outside}, "
                  f"flat tiles with a neighbour's record {flat}", flush=True)
    total = write_projection(os.path.join(arguments.output, "projection"), 4000, 5)
    print(f"vectors: projection, {total} points")
