# Geometry solver model

import argparse
import math
import os
import random

import numpy as np

MANTISSA_BITS = 25
LIMB_BITS = 13
ACCUMULATOR_BITS = 56
EXPONENT_BITS = 10
EXPONENT_ZERO = -(1 << (EXPONENT_BITS - 1))
MOMENT_EXPONENT = -44
CORNER_EXPONENT = -44
BACK_EXPONENT = -40
PIVOT_SHIFT = 16
RECIPROCAL_NUMERATOR = (1 << 47) - 1
ONE_LIMB = (1 << 12, -12)

REGION_WIDTH = 256
REGION_HEIGHT = 192

MOMENTS = ["1", "u", "v", "uu", "uv", "vv", "xuu", "xuv", "xvv", "yuu", "yuv", "yvv",
           "quu", "quv", "qvv", "xu", "xv", "x", "yu", "yv", "y", "qu", "qv"]
MOMENT_ADDRESS = {name: address for address, name in enumerate(MOMENTS)}

# Upper triangle of M as (moment, sign); missing entries are zero
MATRIX_ENTRY = {
    (0, 0): ("uu", 1), (0, 1): ("uv", 1), (0, 2): ("u", 1), (0, 6): ("xuu", -1), (0, 7): ("xuv", -1),
    (1, 1): ("vv", 1), (1, 2): ("v", 1), (1, 6): ("xuv", -1), (1, 7): ("xvv", -1),
    (2, 2): ("1", 1), (2, 6): ("xu", -1), (2, 7): ("xv", -1),
    (3, 3): ("uu", 1), (3, 4): ("uv", 1), (3, 5): ("u", 1), (3, 6): ("yuu", -1), (3, 7): ("yuv", -1),
    (4, 4): ("vv", 1), (4, 5): ("v", 1), (4, 6): ("yuv", -1), (4, 7): ("yvv", -1),
    (5, 5): ("1", 1), (5, 6): ("yu", -1), (5, 7): ("yv", -1),
    (6, 6): ("quu", 1), (6, 7): ("quv", 1), (7, 7): ("qvv", 1),
}
RIGHT_ENTRY = [("xu", 1), ("xv", 1), ("x", 1), ("yu", 1), ("yv", 1), ("y", 1), ("qu", -1), ("qv", -1)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slot(row, column):
    return 23 + row * (row + 1) // 2 + column


def scratch(column):
    return (59, 60, 61, 62, 63, 0, 1)[column]


# Corner word and edge word fields
def corner_coordinates(word):
    return [(signed(word >> (36 * k), 18), signed(word >> (36 * k + 18), 18)) for k in range(4)]


def corner_word(coordinates):
    word = 0
    for k, (x, y) in enumerate(coordinates):
        word |= (x & 0x3FFFF) << (36 * k)
        word |= (y & 0x3FFFF) << (36 * k + 18)
    return word


def edge_fields(word):
    return (word >> 31) & 1, (word >> 26) & 31, (word >> 13) & 0x1FFF, word & 0x1FFF


def edge_word(axis, boundary, x, y):
    return (axis << 31) | (boundary << 26) | (y << 13) | x


# Grid and pixel points as (U, V, X, Y): u' = U / 64, x' = X / 65536
def corner_points(coordinates, cols, rows):
    grid = [(0, 0), (2 * cols, 0), (2 * cols, 2 * rows), (0, 2 * rows)]
    return [(u, v, x, y) for (u, v), (x, y) in zip(grid, coordinates)]


def edge_point(word, cols):
    axis, boundary, y, x = edge_fields(word)
    if axis == 0:
        return (2 * boundary, 1, x << 3, y << 3)
    return (2 * cols - 1, 2 * boundary, x << 3, y << 3)


# Exact moment sums, scaled by 2**44
def moment_sums(points):
    sums = dict.fromkeys(MOMENTS, 0)
    for u, v, x, y in points:
        q = x * x + y * y
        sums["1"] += 1 << 44
        sums["u"] += u << 38
        sums["v"] += v << 38
        sums["uu"] += (u * u) << 32
        sums["uv"] += (u * v) << 32
        sums["vv"] += (v * v) << 32
        for name, w in (("x", x), ("y", y)):
            sums[name] += w << 28
            sums[name + "u"] += (w * u) << 22
            sums[name + "v"] += (w * v) << 22
            sums[name + "uu"] += (w * u * u) << 16
            sums[name + "uv"] += (w * u * v) << 16
            sums[name + "vv"] += (w * v * v) << 16
        sums["qu"] += (q * u) << 6
        sums["qv"] += (q * v) << 6
        sums["quu"] += q * u * u
        sums["quv"] += q * u * v
        sums["qvv"] += q * v * v
    return sums


# Floating point with a 25-bit mantissa, truncated
def normalize(value, exponent):
    value = signed(value, ACCUMULATOR_BITS)
    if value == 0:
        return (0, EXPONENT_ZERO)
    length = value.bit_length() if value > 0 else (~value).bit_length()
    shift = ACCUMULATOR_BITS - 1 - length
    mantissa = signed((value << shift) >> (ACCUMULATOR_BITS - MANTISSA_BITS), MANTISSA_BITS)
    return (mantissa, signed(exponent + ACCUMULATOR_BITS - MANTISSA_BITS - shift, EXPONENT_BITS))


def limbs(number):
    mantissa, exponent = number
    return [(signed(mantissa >> LIMB_BITS, MANTISSA_BITS - LIMB_BITS), exponent + LIMB_BITS),
            (mantissa & ((1 << LIMB_BITS) - 1), exponent)]


def reciprocal(number):
    mantissa, exponent = number
    return (RECIPROCAL_NUMERATOR // mantissa, signed(-47 - exponent, EXPONENT_BITS))


class Accumulator:
    def __init__(self):
        self.value = 0
        self.exponent = 0
        self.overflow = False

    def clear(self, exponent):
        self.value = 0
        self.exponent = signed(exponent, 12)

    # One pass of the 25 x 14 multiplier, aligned into the 56-bit window
    def product(self, a, b, subtract):
        product = a[0] * b[0]
        distance = signed(self.exponent + 18 - (a[1] + b[1]), 12)
        if distance < 0 and product != 0:
            self.overflow = True
        aligned = signed(product << 18, ACCUMULATOR_BITS) >> min(max(distance, 0), 63)
        total = self.value - aligned if subtract else self.value + aligned
        if not -(1 << 55) <= total < (1 << 55):
            self.overflow = True
        self.value = signed(total, ACCUMULATOR_BITS)

    def multiply(self, a, b, subtract):
        for limb in limbs(b):
            self.product(a, limb, subtract)

    def result(self):
        return normalize(self.value, self.exponent)


def convex(coordinates):
    # Turn at every corner must be clockwise on the image (y down)
    for k in range(4):
        (x0, y0), (x1, y1), (x2, y2) = (coordinates[(k + n) % 4] for n in range(3))
        if (x1 - x0) * (y2 - y1) - (y1 - y0) * (x2 - x1) <= 0:
            return False
    return True


def convex_datapath(coordinates):
    # Same test the way the solver runs it: six products a turn on stored corner floats
    stored = [((c << 7), -23) for pair in coordinates for c in pair]
    accumulator = Accumulator()
    for k in range(4):
        a, b, c = ((k + n) % 4 for n in range(3))
        accumulator.clear(CORNER_EXPONENT)
        for first, second, subtract in turn_terms(a, b, c):
            accumulator.multiply(stored[first], stored[second], subtract)
        if accumulator.value <= 0:
            return False
    return True


def turn_terms(a, b, c):
    # (x1-x0)(y2-y1) - (y1-y0)(x2-x1) as products of stored words 2k (x) and 2k+1 (y)
    return [(2 * b, 2 * c + 1, False), (2 * a, 2 * c + 1, True), (2 * a, 2 * b + 1, False),
            (2 * c, 2 * b + 1, True), (2 * c, 2 * a + 1, False), (2 * b, 2 * a + 1, True)]


def moment_floats(points):
    sums = moment_sums(points)
    return [normalize(sums[name], MOMENT_EXPONENT) for name in MOMENTS]


def matrix_entry(row, column):
    return MATRIX_ENTRY.get((min(row, column), max(row, column)))


def solve_moments(moments, trace=None):
    memory = {}
    diagonal = [moments[MOMENT_ADDRESS[matrix_entry(i, i)[0]]][1] for i in range(8)]
    accumulator = Accumulator()

    # Factor M = L D L^T row by row, holding the row's L D products in scratch words
    for i in range(8):
        for j in range(i):
            accumulator.clear(((diagonal[i] + diagonal[j] + 1) >> 1) - 27)
            entry = matrix_entry(i, j)
            if entry:
                accumulator.product(moments[MOMENT_ADDRESS[entry[0]]], ONE_LIMB, entry[1] < 0)
            for k in range(j):
                accumulator.multiply(memory[scratch(k)], memory[slot(j, k)], True)
            memory[scratch(j)] = accumulator.result()
        for j in range(i):
            a, b = memory[scratch(j)], memory[slot(j, j)]
            accumulator.clear(a[1] + b[1] - 5)
            accumulator.multiply(a, b, False)
            memory[slot(i, j)] = accumulator.result()
        accumulator.clear(diagonal[i] - 27)
        accumulator.product(moments[MOMENT_ADDRESS[matrix_entry(i, i)[0]]], ONE_LIMB, False)
        for k in range(i):
            accumulator.multiply(memory[scratch(k)], memory[slot(i, k)], True)
        pivot = accumulator.result()
        if trace is not None:
            trace.append(("pivot", i, pivot, diagonal[i]))
        if pivot[0] <= 0 or pivot[1] < diagonal[i] - PIVOT_SHIFT:
            return None, "pivot"
        memory[slot(i, i)] = reciprocal(pivot)

    # Forward substitution L y = r
    vector = [None] * 8
    for i in range(8):
        accumulator.clear(((diagonal[i] + 1) >> 1) - 34)
        name, sign = RIGHT_ENTRY[i]
        accumulator.product(moments[MOMENT_ADDRESS[name]], ONE_LIMB, sign < 0)
        for k in range(i):
            accumulator.multiply(memory[slot(i, k)], vector[k], True)
        vector[i] = accumulator.result()

    # Scale by the reciprocal pivots
    for i in range(8):
        a, b = vector[i], memory[slot(i, i)]
        accumulator.clear(a[1] + b[1] - 5)
        accumulator.multiply(a, b, False)
        vector[i] = accumulator.result()

    # Back substitution L^T p = w into Q4.28
    parameters = [0] * 8
    for i in reversed(range(8)):
        accumulator.clear(BACK_EXPONENT)
        accumulator.product(vector[i], ONE_LIMB, False)
        for k in range(i + 1, 8):
            accumulator.multiply(memory[slot(k, i)], vector[k], True)
        parameter = accumulator.value >> 12
        if not -(1 << 31) <= parameter < (1 << 31):
            return None, "range"
        parameters[i] = parameter
        vector[i] = accumulator.result()
    if accumulator.overflow:
        return None, "overflow"
    return parameters, None


def solve_round(corners, edges, cols, rows):
    # Edges None is round 0 (corner rows only)
    coordinates = corners if isinstance(corners, list) else corner_coordinates(corners)
    points = corner_points(coordinates, cols, rows)
    flags = set()
    if edges is not None:
        if len(edges) < 4:
            flags.add("edges")
        points += [edge_point(word, cols) for word in edges]
    h, failure = solve_moments(moment_floats(points))
    if failure:
        flags.add("pivot")
        return None, flags
    return h, flags


def run_job(corners, rounds_of_edges, cols, rows):
    # Events and the committed homography after each round, as the sequencer gives them
    coordinates = corners if isinstance(corners, list) else corner_coordinates(corners)
    if not convex(coordinates):
        return {"corners": True, "walk": False, "history": [], "pivot": 0, "edges": 0}
    h, flags = solve_round(coordinates, None, cols, rows)
    if h is None:
        return {"corners": True, "walk": False, "history": [], "pivot": 0, "edges": 0}
    history = [list(h)]
    pivots = 0
    few = 0
    for edges in rounds_of_edges:
        fitted, flags = solve_round(coordinates, edges, cols, rows)
        pivots += "pivot" in flags
        few += "edges" in flags
        if fitted is not None:
            h = fitted
        history.append(list(h))
    return {"corners": False, "walk": True, "history": history, "pivot": pivots, "edges": few}


# Floating point reference and synthetic geometry
def true_homography(cols, rows, pixels):
    matrix = []
    right = []
    for (u, v), (x, y) in zip([(0, 0), (cols, 0), (cols, rows), (0, rows)], pixels):
        up, vp, xp, yp = u / 32, v / 32, x / 256, y / 256
        matrix.append([up, vp, 1, 0, 0, 0, -up * xp, -vp * xp])
        matrix.append([0, 0, 0, up, vp, 1, -up * yp, -vp * yp])
        right += [xp, yp]
    return np.linalg.solve(np.array(matrix, float), np.array(right, float))


def reference_solve(points):
    matrix = []
    right = []
    for u, v, x, y in points:
        up, vp, xp, yp = u / 64, v / 64, x / 65536, y / 65536
        matrix.append([up, vp, 1, 0, 0, 0, -up * xp, -vp * xp])
        matrix.append([0, 0, 0, up, vp, 1, -up * yp, -vp * yp])
        right += [xp, yp]
    a = np.array(matrix)
    return np.linalg.solve(a.T @ a, a.T @ np.array(right))


def project(p, u, v):
    up, vp = u / 32, v / 32
    d = p[6] * up + p[7] * vp + 1
    return 256 * (p[0] * up + p[1] * vp + p[2]) / d, 256 * (p[3] * up + p[4] * vp + p[5]) / d


def reprojection_error(h, p_true, cols, rows):
    p = [value / 2.0 ** 28 for value in h]
    worst = 0.0
    for j in range(rows):
        for i in range(cols):
            xf, yf = project(p, i + 0.5, j + 0.5)
            xt, yt = project(p_true, i + 0.5, j + 0.5)
            worst = max(worst, math.hypot(xf - xt, yf - yt))
    return worst


def quantize_corners(pixels):
    return [(int(round(x * 256)), int(round(y * 256))) for x, y in pixels]


def synthetic_edges(p_true, cols, rows, rng, noise=0.0, axes=(0, 1)):
    words = []
    for axis in axes:
        for boundary in range(1, (cols if axis == 0 else rows)):
            u, v = (boundary, 0.5) if axis == 0 else (cols - 0.5, boundary)
            x, y = project(p_true, u, v)
            x += rng.gauss(0, noise)
            y += rng.gauss(0, noise)
            xq = min(max(int(round(x * 32)), 0), 8191)
            yq = min(max(int(round(y * 32)), 0), 8191)
            words.append(edge_word(axis, boundary, xq, yq))
    return words


def random_quad(rng, cols, rows, smallest=3.0):
    # Pitch, rotation, keystone and position inside the region
    for _ in range(1000):
        pitch = rng.uniform(smallest, 12.0)
        angle = math.radians(rng.uniform(-180, 180))
        keystone = rng.uniform(-0.25, 0.25)
        skew = rng.uniform(-0.15, 0.15)
        half_width = cols * pitch / 2
        half_height = rows * pitch / 2
        local = [(-half_width * (1 - keystone) + skew * half_height, -half_height),
                 (half_width * (1 - keystone) + skew * half_height, -half_height),
                 (half_width * (1 + keystone) - skew * half_height, half_height),
                 (-half_width * (1 + keystone) - skew * half_height, half_height)]
        center = (rng.uniform(0, REGION_WIDTH), rng.uniform(0, REGION_HEIGHT))
        cosine, sine = math.cos(angle), math.sin(angle)
        pixels = [(center[0] + x * cosine - y * sine, center[1] + x * sine + y * cosine)
                  for x, y in local]
        if all(2 <= x <= REGION_WIDTH - 3 and 2 <= y <= REGION_HEIGHT - 3 for x, y in pixels):
            return pixels
    raise RuntimeError("no quadrilateral fits the region")


def self_check(count):
    rng = random.Random(7)
    print("solver model: checking formats", flush=True)
    assert normalize(-1, 0) == (-(1 << 24), -24)
    assert normalize(1 << 44, -44) == (1 << 23, -23)
    assert reciprocal((1 << 23, -23)) == ((1 << 24) - 1, -24)
    for _ in range(2000):
        coordinates = [(rng.randrange(-1 << 17, 1 << 17), rng.randrange(-1 << 17, 1 << 17))
                       for _ in range(4)]
        assert convex(coordinates) == convex_datapath(coordinates)

    # Clean corners and edges against the true homography, noisy edges against float
    worst = {"corners": 0.0, "edges": 0.0, "noisy": 0.0}
    for trial in range(count):
        cols, rows = rng.randrange(8, 33), rng.randrange(8, 33)
        pixels = random_quad(rng, cols, rows)
        p_true = true_homography(cols, rows, pixels)
        corners = quantize_corners(pixels)
        assert convex(corners), pixels
        h, flags = solve_round(corners, None, cols, rows)
        assert h is not None, (pixels, flags)
        worst["corners"] = max(worst["corners"], reprojection_error(h, p_true, cols, rows))
        h, flags = solve_round(corners, synthetic_edges(p_true, cols, rows, rng), cols, rows)
        assert h is not None and not flags, (pixels, flags)
        worst["edges"] = max(worst["edges"], reprojection_error(h, p_true, cols, rows))
        edges = synthetic_edges(p_true, cols, rows, rng, 0.3)
        h, flags = solve_round(corners, edges, cols, rows)
        assert h is not None, (pixels, flags)
        reference = reference_solve(corner_points(corners, cols, rows)
                                    + [edge_point(word, cols) for word in edges])
        worst["noisy"] = max(worst["noisy"], reprojection_error(h, reference, cols, rows))
        if trial % 100 == 99:
            print(f"solver model: {trial + 1} geometries, worst error corners "
                  f"{worst['corners']:.4f} px, clean edges {worst['edges']:.4f} px, "
                  f"noisy edges against float {worst['noisy']:.4f} px", flush=True)
    assert max(worst.values()) < 1 / 16, worst

    # Float model against the fixed-point datapath on one symbol
    cols = rows = 32
    pixels = [(40.3, 30.1), (210.7, 22.9), (230.2, 170.4), (28.8, 160.6)]
    p_true = true_homography(cols, rows, pixels)
    corners = quantize_corners(pixels)
    h, _ = solve_round(corners, None, cols, rows)
    reference = reference_solve(corner_points(corners, cols, rows))
    print("solver model: 32x32 keystone, parameter error "
          f"{max(abs(h[k] / 2 ** 28 - reference[k]) for k in range(8)):.2e}", flush=True)

    # Degenerate edge sets keep full rank through the corner rows
    print("solver model: checking degenerate cases", flush=True)
    row_only = synthetic_edges(p_true, cols, rows, rng, axes=(0,))
    h, flags = solve_round(corners, row_only, cols, rows)
    assert h is not None and not flags and reprojection_error(h, p_true, cols, rows) < 1 / 16
    one_line = [edge_word(0, b, 40 * 32 + 150 * b, 30 * 32) for b in range(1, 31)]
    h, flags = solve_round(corners, one_line, cols, rows)
    assert h is not None and not flags
    h, flags = solve_round(corners, row_only[:3], cols, rows)
    assert h is not None and flags == {"edges"}
    h, flags = solve_round(corners, [], cols, rows)
    assert h is not None and flags == {"edges"}
    h, flags = solve_round(corners, [row_only[5]] * 256, cols, rows)
    assert h is not None and not flags

    # Corner sets that must be rejected
    square = [(50 * 256, 40 * 256), (150 * 256, 40 * 256), (150 * 256, 140 * 256), (50 * 256, 140 * 256)]
    assert convex(square)
    assert not convex(square[::-1])
    assert not convex([square[0], square[2], square[1], square[3]])
    assert not convex([square[0], square[1], ((150 + 50) * 128, 40 * 256), square[3]])
    assert not convex([square[0], square[1], square[2], (100 * 256, 90 * 256)])
    assert not convex([square[0], square[0], square[2], square[3]])
    assert not convex([(x, 40 * 256) for x, _ in square])

    # Tiny or flat quadrilaterals hit the pivot floor
    tiny = [(100 * 256, 100 * 256), (100 * 256 + 3, 100 * 256), (100 * 256 + 3, 100 * 256 + 3),
            (100 * 256, 100 * 256 + 3)]
    assert convex(tiny)
    h, flags = solve_round(tiny, None, 32, 32)
    assert h is None and flags == {"pivot"}, flags
    sliver = [(20 * 256, 100 * 256), (230 * 256, 100 * 256), (230 * 256, 100 * 256 + 2),
              (20 * 256, 100 * 256 + 1)]
    assert convex(sliver)
    h, flags = solve_round(sliver, None, 32, 32)
    assert h is None and flags == {"pivot"}, flags
    print("solver model: self check passed", flush=True)


# Bench vectors
def job_cases(rng):
    cases = []

    # Ordinary symbols with clean and noisy edges
    for number in range(24):
        cols, rows = rng.randrange(8, 33), rng.randrange(8, 33)
        if number < 3:
            cols, rows = [(32, 32), (8, 8), (8, 32)][number]
        pixels = random_quad(rng, cols, rows)
        p_true = true_homography(cols, rows, pixels)
        refine = number % 4
        rounds = [synthetic_edges(p_true, cols, rows, rng, 0.25 * (k % 2)) for k in range(refine)]
        cases.append(("symbol", quantize_corners(pixels), cols, rows, rounds))

    # Corner sets that fail the turn test
    square = [(50 * 256, 40 * 256), (150 * 256, 40 * 256), (150 * 256, 140 * 256), (50 * 256, 140 * 256)]
    for corners in (square[::-1], [square[0], square[2], square[1], square[3]],
                    [square[0], square[1], (100 * 256, 40 * 256), square[3]],
                    [square[0], square[1], square[2], (100 * 256, 90 * 256)],
                    [square[0], square[0], square[2], square[3]],
                    [(-131072, -131072), (131071, -131072), (-131072, 131071), (131071, 131071)]):
        cases.append(("turn", corners, 16, 16, [[]]))

    # Convex corners that fail the pivot floor or the Q4.28 range in round 0
    tiny = [(25600, 25600), (25603, 25600), (25603, 25603), (25600, 25603)]
    sliver = [(5120, 25600), (58880, 25600), (58880, 25602), (5120, 25601)]
    wide = [(-131072, -131072), (131071, -131072), (131071, 131071), (-131072, 131071)]
    for corners, cols in ((tiny, 32), (sliver, 32), (wide, 8)):
        cases.append(("corner pivot", corners, cols, cols, [[]]))

    # Few edges, edges on one line, a full list, and the largest corner word
    pixels = [(40.3, 30.1), (210.7, 22.9), (230.2, 170.4), (28.8, 160.6)]
    p_true = true_homography(32, 32, pixels)
    corners = quantize_corners(pixels)
    row_only = synthetic_edges(p_true, 32, 32, rng, axes=(0,))
    one_line = [edge_word(0, b, 40 * 32 + 150 * b, 30 * 32) for b in range(1, 31)]
    full = [row_only[k % len(row_only)] for k in range(256)]
    cases.append(("few edges", corners, 32, 32, [[], row_only[:1], row_only[:3]]))
    cases.append(("one line", corners, 32, 32, [row_only, one_line]))
    cases.append(("full list", corners, 32, 32, [full, full[:4]]))

    # Refinement rounds rejected by the floor or the range, found by search
    found = {"pivot": 0, "range": 0}
    while min(found.values()) < 2:
        cols, rows = rng.randrange(8, 33), rng.randrange(8, 33)
        pixels = random_quad(rng, cols, rows, smallest=0.3)
        scale = rng.uniform(0.005, 1.0)
        x0, y0 = pixels[0]
        pixels = [(x0 + (x - x0) * scale, y0 + (y - y0) * scale) for x, y in pixels]
        corners = quantize_corners(pixels)
        if not convex(corners) or solve_round(corners, None, cols, rows)[0] is None:
            continue
        word = edge_word(rng.randrange(2), rng.randrange(1, 32), rng.randrange(8192), rng.randrange(6144))
        edges = [word] * rng.choice((1, 16, 64, 256))
        points = corner_points(corners, cols, rows) + [edge_point(e, cols) for e in edges]
        failure = solve_moments(moment_floats(points))[1]
        if failure in found and found[failure] < 2:
            found[failure] += 1
            p_true = true_homography(cols, rows, pixels)
            cases.append(("round " + failure, corners, cols, rows,
                          [edges, synthetic_edges(p_true, cols, rows, rng)]))
    return cases


def write_vectors(directory, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    job_lines = []
    round_lines = []
    edge_lines = []
    history_lines = []
    for number, (name, corners, cols, rows, rounds) in enumerate(job_cases(rng)):
        refine = len(rounds) if name not in ("turn", "corner pivot") else rng.randrange(4)
        if name in ("turn", "corner pivot"):
            rounds = [[] for _ in range(refine)]
        result = run_job(corners, rounds, cols, rows)
        word = corner_word(corners) | (cols << 144) | (rows << 150) | (refine << 156)
        word |= (result["corners"] << 158) | (result["pivot"] << 159) | (result["edges"] << 161)
        job_lines.append(f"{word:041x}")
        for edges in rounds:
            round_lines.append(f"{(len(edges) << 16) | len(edge_lines):07x}")
            edge_lines += [f"{edge:08x}" for edge in edges]
        for h in result["history"]:
            history_lines.append("".join(f"{value & 0xFFFFFFFF:08x}" for value in reversed(h)))
        print(f"solver model: job {number} {name}, grid {cols}x{rows}, refine {refine}, "
              f"corners {'rejected' if result['corners'] else 'accepted'}, "
              f"pivot rounds {result['pivot']}, few-edge rounds {result['edges']}", flush=True)
    for file_name, lines in (("jobs.hex", job_lines), ("rounds.hex", round_lines),
                             ("edges.hex", edge_lines), ("history.hex", history_lines)):
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("\n".join(lines + ["0"]) + "\n")
    with open(os.path.join(directory, "sizes.txt"), "w") as handle:
        handle.write(f"{len(job_lines)} {len(round_lines)} {len(edge_lines)} {len(history_lines)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "vectors"))
    parser.add_argument("--out", default=".")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    arguments = parser.parse_args()
    if arguments.command == "check":
        self_check(arguments.count)
    else:
        write_vectors(arguments.out, arguments.seed)


if __name__ == "__main__":
    main()
