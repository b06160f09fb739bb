# Job model

import numpy as np

import edge
import lane
import loader
import solver

STATUS_DONE = 1 << 1
STATUS_CORNERS = 1 << 2
STATUS_PIVOT = 1 << 3
STATUS_EDGES = 1 << 4


def stored_image(image):
    # Rebuild the region from the bank words, so the walk reads what the loader wrote
    banks = loader.bank_words(image.tolist())
    stored = np.zeros_like(image)
    for py in range(loader.HEIGHT):
        for px in range(loader.WIDTH):
            bank, addr = loader.bank_location(px, py)
            stored[py, px] = (banks[bank][addr] >> (8 * (px % 8))) & 0xFF
    if not np.array_equal(stored, image):
        raise AssertionError("bank words do not hold the region")
    return stored


# Sample the timing row at v = 0.5 and the timing column at u = cols - 0.5, four points a module
def timing_points(cols, rows, axis):
    if axis == 0:
        return [(2 * index + 1, 4) for index in range(4 * cols)]
    return [(8 * cols - 4, 2 * index + 1) for index in range(4 * rows)]


def timing_samples(h, cols, rows, image, tiles):
    samples = {}
    for axis in (0, 1):
        samples[axis] = []
        for m, n in timing_points(cols, rows, axis):
            result = lane.sample(h, m, n, image, tiles, False)
            samples[axis].append((result["value"], result["threshold"], result["x_c"], result["y_c"]))
    return samples


def walk(h, cols, rows, image, tiles):
    rows_bits = []
    centers = []
    for row in range(rows):
        word = 0
        for col in range(cols):
            result = lane.sample(h, 8 * col + 4, 8 * row + 4, image, tiles, True)
            word |= result["bit"] << col
            centers.append((col, row, result["x_c"], result["y_c"], result["outside"], result["bit"]))
        rows_bits.append(word)
    return rows_bits, centers


def run(image, corner_word, cols, rows, refine):
    image = stored_image(np.asarray(image, dtype=np.uint8))
    tiles = loader.tile_records(loader.tiles(image.tolist()))
    coordinates = solver.corner_coordinates(corner_word)
    result = dict(events=STATUS_DONE, h=None, edges=None, rows=[], centers=[], rounds=[], walk=False)

    # Check the corners, then fit them alone
    if not solver.convex(coordinates):
        result["events"] |= STATUS_CORNERS
        return result
    if solver.convex_datapath(coordinates) is not True:
        raise AssertionError("solver convexity datapath disagrees with the exact test")
    h, flags = solver.solve_round(coordinates, None, cols, rows)
    if h is None:
        result["events"] |= STATUS_CORNERS
        return result

    # Refine on the timing-pattern edges, keeping the last good fit
    for _ in range(refine):
        samples = timing_samples(h, cols, rows, image, tiles)
        edges = edge.find_edges(samples, cols, rows)
        fitted, flags = solver.solve_round(coordinates, edges, cols, rows)
        if "edges" in flags:
            result["events"] |= STATUS_EDGES
        if "pivot" in flags:
            result["events"] |= STATUS_PIVOT
        else:
            h = fitted
        result["edges"] = len(edges)
        result["rounds"].append(dict(edges=len(edges), flags=sorted(flags), h=list(h)))

    # Walk every module center with the final fit
    result["h"] = [int(value) for value in h]
    result["rows"], result["centers"] = walk(h, cols, rows, image, tiles)
    result["walk"] = True
    return result
