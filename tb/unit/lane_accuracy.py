# Lane model accuracy check

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import lane  # noqa: E402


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
    return np.linalg.solve(np.array(matrix), np.array(rhs))


def random_geometry(rng):
    while True:
        cols = int(rng.integers(8, 33))
        rows = int(rng.integers(8, 33))
        center = rng.uniform([60, 50], [196, 142])
        size = rng.uniform(40, 180)
        angle = rng.uniform(0, 2 * np.pi)
        corners = []
        for u, v in [(-0.5, -0.5), (0.5, -0.5), (0.5, 0.5), (-0.5, 0.5)]:
            du = u * size * (1 + rng.uniform(-0.25, 0.25))
            dv = v * size * rows / cols * (1 + rng.uniform(-0.25, 0.25))
            corners.append(center + [du * np.cos(angle) - dv * np.sin(angle),
                                     du * np.sin(angle) + dv * np.cos(angle)])
        params = homography(corners, cols, rows)
        if np.max(np.abs(params)) >= 7.9:
            continue
        u = np.linspace(0, cols / 32.0, 9)
        v = np.linspace(0, rows / 32.0, 9)
        denominator = params[6] * u[:, None] + params[7] * v[None, :] + 1
        if denominator.min() < 0.5 or denominator.max() > 2:
            continue
        return cols, rows, lane.to_q428(params)


def points_of(cols, rows):
    points = [(8 * col + 4, 8 * row + 4) for row in range(rows) for col in range(cols)]
    points += [(2 * k + 1, 4) for k in range(4 * cols)]
    points += [(8 * cols - 4, 2 * k + 1) for k in range(4 * rows)]
    return points


# Compare the fixed-point centers with floating point
def accuracy(count, seed):
    rng = np.random.default_rng(seed)
    worst = 0.0
    total = 0
    for trial in range(count):
        cols, rows, h = random_geometry(rng)
        points = points_of(cols, rows)
        m = [p[0] for p in points]
        n = [p[1] for p in points]
        x_c, y_c = lane.map_points(h, m, n)
        for (pm, pn), x, y in zip(points, x_c, y_c):
            real_x, real_y = lane.map_point_real(h, pm, pn)
            if abs(real_x) < 2000 and abs(real_y) < 2000:
                worst = max(worst, abs(x / 256.0 - real_x), abs(y / 256.0 - real_y))
                total += 1
        if trial % 100 == 0:
            print(f"accuracy: {trial} geometries, worst error so far {worst:.5f} px", flush=True)
    print(f"accuracy: {count} geometries, {total} points, worst error {worst:.5f} px")
    return worst


# Check that the stepped additions give the directly computed sums
def stepping(count, seed):
    rng = np.random.default_rng(seed)
    mismatches = 0
    for trial in range(count):
        h = [int(x) for x in rng.integers(-(1 << 31), 1 << 31, 8)]
        cols = int(rng.integers(8, 33))
        rows = int(rng.integers(8, 33))
        lanes = int(rng.integers(1, 4))
        for lane_index in range(lanes):
            expected = [lane.accumulate(h, p[2], p[3]) for p in lane.walk_points(cols, rows, lane_index, lanes)]
            mismatches += expected != lane.stepped_accumulators(h, cols, rows, lane_index, lanes)
        for axis in range(2):
            expected = [lane.accumulate(h, p[1], p[2]) for p in lane.timing_points(cols, rows, axis)]
            mismatches += expected != lane.stepped_accumulators(h, cols, rows, 0, 1, axis)
    print(f"stepping: {count} random parameter sets, {mismatches} mismatching sequences")
    return mismatches


# Compare scalar and vector paths, including saturation and a bad denominator
def consistency(count, seed):
    rng = np.random.default_rng(seed)
    mismatches = 0
    for _ in range(count):
        h = [int(x) for x in rng.integers(-(1 << 31), 1 << 31, 8)]
        m = rng.integers(0, 256, 64)
        n = rng.integers(0, 256, 64)
        x_c, y_c = lane.map_points(h, m, n)
        for pm, pn, x, y in zip(m, n, x_c, y_c):
            mismatches += lane.map_point(h, int(pm), int(pn)) != (int(x), int(y))
            mismatches += not (lane.CENTER_MIN <= x <= lane.CENTER_MAX)
    print(f"consistency: {count * 64} random points, {mismatches} mismatches")
    return mismatches


if __name__ == "__main__":
    worst = accuracy(1000, 1)
    failures = stepping(200, 2) + consistency(200, 3)
    if worst >= 1.0 / 64:
        failures += 1
        print(f"FAIL: worst error {worst:.5f} px is not under 1/64 px")
    print("PASS" if failures == 0 else "FAIL")
    sys.exit(1 if failures else 0)
