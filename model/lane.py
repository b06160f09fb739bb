# Sample lane model

import numpy as np

import loader

REGION_WIDTH = 256
REGION_HEIGHT = 192
BANKS = 12
WORD_PIXELS = 8

ACCUMULATOR_BITS = 34
PARAMETER_DROP = 8
CENTER_BITS = 20
CENTER_MIN = -(1 << (CENTER_BITS - 1))
CENTER_MAX = (1 << (CENTER_BITS - 1)) - 1

# Reciprocal seed, 1/M at the middle of each of 256 mantissa intervals, 11 bits
SEED = [((1 << 21) // (513 + 2 * index) + 1) // 2 for index in range(256)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Parameters cut from Q4.28 to Q4.20 before the walk
def truncated(h):
    return [int(p) >> PARAMETER_DROP for p in h]


# Stage 1: numerators and denominator in units of 2**-28
def accumulate(h, m, n):
    a, b, c, d, e, f, g, hh = truncated(h)
    nx = a * m + b * n + (c << 8)
    ny = d * m + e * n + (f << 8)
    nd = g * m + hh * n + (1 << 28)
    return nx, ny, nd


# Stages 2 to 8: x' = NX / ND and y' = NY / ND with a seeded reciprocal
def project(nx, ny, nd):
    nx = np.asarray(nx, dtype=np.int64)
    ny = np.asarray(ny, dtype=np.int64)
    nd = np.asarray(nd, dtype=np.int64)

    # Accept a denominator from 1/16 to 16 only
    invalid = (nd < (1 << 24)) | (nd >= (1 << 32))
    usable = np.where(invalid, 1 << 24, nd)

    # Normalize the denominator to 1.17 and both numerators to 4.17
    _, exponent = np.frexp(usable.astype(np.float64))
    shift = 32 - exponent.astype(np.int64)
    mantissa = (usable << shift) >> 14
    scaled_x = nx >> (14 - shift)
    scaled_y = ny >> (14 - shift)
    overflow_x = (scaled_x < -(1 << 20)) | (scaled_x >= (1 << 20))
    overflow_y = (scaled_y < -(1 << 20)) | (scaled_y >= (1 << 20))

    # Look up the seed
    seed = np.asarray(SEED, dtype=np.int64)[(mantissa >> 9) & 255]

    # Newton step: residue 1 - M r0 to 2**-19, ratios to 2**-18
    delta = ((1 << 28) - mantissa * seed) >> 9
    ratio_x = (scaled_x * seed) >> 10
    ratio_y = (scaled_y * seed) >> 10

    # Ratio times (1 + residue), rounded to 8 fractional pixel bits
    x_c = finish(ratio_x, delta, overflow_x, nx < 0, invalid)
    y_c = finish(ratio_y, delta, overflow_y, ny < 0, invalid)
    return x_c, y_c


def finish(ratio, delta, overflow, negative, invalid):
    full = (ratio << 10) + (ratio >> 9) * delta + (1 << 11)
    center = np.clip(full >> 12, CENTER_MIN, CENTER_MAX)
    saturated = np.where(negative, CENTER_MIN, CENTER_MAX)
    center = np.where(overflow, saturated, center)
    return np.where(invalid, CENTER_MIN, center)


def map_point(h, m, n):
    x_c, y_c = project(*accumulate(h, m, n))
    return int(x_c), int(y_c)


def map_points(h, m, n):
    m = np.asarray(m, dtype=np.int64)
    n = np.asarray(n, dtype=np.int64)
    a, b, c, d, e, f, g, hh = [np.int64(p) for p in truncated(h)]
    nx = a * m + b * n + (c << 8)
    ny = d * m + e * n + (f << 8)
    nd = g * m + hh * n + (np.int64(1) << 28)
    return project(nx, ny, nd)


# Stage 9: fetch clamp, fraction and tile of the center
def clamp_axis(center, last):
    whole = center >> 8
    if center < 0:
        return 0, 0
    if whole >= last:
        return last - 1, 16
    return whole, (center >> 4) & 15


def outside_of(x_c, y_c):
    return x_c < 0 or x_c >= REGION_WIDTH << 8 or y_c < 0 or y_c >= REGION_HEIGHT << 8


def tile_of(x_c, y_c):
    px = min(max(x_c >> 8, 0), REGION_WIDTH - 1)
    py = min(max(y_c >> 8, 0), REGION_HEIGHT - 1)
    return 16 * (py >> 4) + (px >> 4)


def bank_of(px, py):
    word = 32 * (py >> 2) + (px >> 3)
    return 3 * (py & 3) + word % 3, word // 3


def fetch_banks(x_c, y_c):
    x0, _ = clamp_axis(x_c, REGION_WIDTH - 1)
    y0, _ = clamp_axis(y_c, REGION_HEIGHT - 1)
    straddle = (x0 & 7) == 7
    slots = []
    for slot in range(4):
        row = y0 + (slot >> 1)
        column = x0 + (slot & 1) * WORD_PIXELS
        if slot & 1 and not straddle:
            continue
        bank, addr = bank_of(column, row)
        slots.append((slot, bank, addr))
    return slots


# Stage 12: the tile threshold
# The tile copies hold the loader's records, in which a flat tile carries the record of a neighbour.
def tile_threshold(records, tile):
    low, high = records[tile]
    return low + high


# Stages 13 and 14: bilinear value, threshold and module bit
def sample(h, m, n, image, tiles, walk):
    x_c, y_c = map_point(h, m, n)
    x0, fx = clamp_axis(x_c, REGION_WIDTH - 1)
    y0, fy = clamp_axis(y_c, REGION_HEIGHT - 1)
    p00 = int(image[y0, x0])
    p10 = int(image[y0, x0 + 1])
    p01 = int(image[y0 + 1, x0])
    p11 = int(image[y0 + 1, x0 + 1])
    upper = p00 * (16 - fx) + p10 * fx
    lower = p01 * (16 - fx) + p11 * fx
    value = upper * (16 - fy) + lower * fy
    threshold = tile_threshold(tiles, tile_of(x_c, y_c))
    outside = bool(walk) and outside_of(x_c, y_c)
    bit = int(2 * value < threshold * 256 and not outside)
    return dict(x_c=x_c, y_c=y_c, outside=outside, value=value, threshold=threshold,
                bit=bit, x0=x0, y0=y0, fx=fx, fy=fy, tile=tile_of(x_c, y_c),
                fetch=fetch_banks(x_c, y_c))


# Region memories as the loader fills them
def own_tiles(image):
    tiles = []
    for tile in range(192):
        block = image[16 * (tile >> 4):16 * (tile >> 4) + 16, 16 * (tile & 15):16 * (tile & 15) + 16]
        tiles.append((int(block.min()), int(block.max())))
    return tiles


def tile_table(image):
    return loader.tile_records(own_tiles(image))


def bank_words(image):
    words = np.zeros((BANKS, 512), dtype=np.uint64)
    for py in range(REGION_HEIGHT):
        for group in range(REGION_WIDTH // WORD_PIXELS):
            bank, addr = bank_of(8 * group, py)
            pixels = image[py, 8 * group:8 * group + 8].astype(np.uint64)
            words[bank, addr] = sum(int(pixels[p]) << (8 * p) for p in range(8))
    return words


# Walk order: lane LANE takes rows LANE, LANE + LANES, ..., each left to right
def walk_points(cols, rows, lane, lanes):
    points = []
    for row in range(lane, rows, lanes):
        for col in range(cols):
            points.append((col, row, 8 * col + 4, 8 * row + 4))
    return points


# Timing patterns at four samples a module: row at v = 0.5, column at u = cols - 0.5
def timing_points(cols, rows, axis):
    if axis == 0:
        return [(index, 2 * index + 1, 4) for index in range(4 * cols)]
    return [(index, 8 * cols - 4, 2 * index + 1) for index in range(4 * rows)]


def timing_axes(lane, lanes):
    if lanes == 1:
        return [0, 1]
    return [lane] if lane < 2 else []


# Homography from the Q4.28 parameters as real numbers
def map_point_real(h, m, n):
    a, b, c, d, e, f, g, hh = [p / float(1 << 28) for p in h]
    u = m / 256.0
    v = n / 256.0
    denominator = g * u + hh * v + 1.0
    return 256.0 * (a * u + b * v + c) / denominator, 256.0 * (d * u + e * v + f) / denominator


def to_q428(values):
    return [int(round(value * (1 << 28))) for value in values]


# Stage 1 replayed with the additions of the lane, 34-bit wrap
def stepped_accumulators(h, cols, rows, lane, lanes, axis=None):
    a, b, c, d, e, f, g, hh = truncated(h)
    first = (a, d, g)
    second = (b, e, hh)
    constant = (c << 8, f << 8, 1 << 28)

    def add(left, right):
        return tuple(signed(x + y, ACCUMULATOR_BITS) for x, y in zip(left, right))

    def shifted(coefficients, amount):
        return tuple(x << amount for x in coefficients)

    # Start point and steps of the sequence
    row_step = tuple(x * 8 * lanes for x in second)
    if axis is None:
        start = add(add(constant, shifted(first, 2)), shifted(second, 2))
        for _ in range(lane):
            start = add(start, shifted(second, 3))
        along = shifted(first, 3)
        count = cols
        lines = len(range(lane, rows, lanes))
    elif axis == 0:
        start = add(add(constant, first), shifted(second, 2))
        along = shifted(first, 1)
        count = 4 * cols
        lines = 1
    else:
        start = add(add(constant, shifted(first, 2)), second)
        for _ in range(cols - 1):
            start = add(start, shifted(first, 3))
        along = shifted(second, 1)
        count = 4 * rows
        lines = 1

    # Rows from the row start, samples along the row
    values = []
    line_start = start
    for line in range(lines):
        if line > 0:
            line_start = add(line_start, row_step)
        current = line_start
        for step in range(count):
            if step > 0:
                current = add(current, along)
            values.append(current)
    return values
