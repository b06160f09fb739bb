# Testbench case vectors

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import edge
import job
import lane
import loader
import scene
import solver

COMMAND = "python3 model/write_cases.py"
MARKER = 0x5447CA5E
FLAG_H = 1 << 0
FLAG_EDGES = 1 << 1
FLAG_WALK = 1 << 2
ROW_WORDS = 32


def corner_list(word):
    return solver.corner_coordinates(word)


def perturbed(word, seed, spread):
    generator = random.Random(seed)
    coordinates = [(x + generator.randint(-spread, spread), y + generator.randint(-spread, spread))
                   for x, y in corner_list(word)]
    return solver.corner_word(coordinates)


def dart(word):
    # Pull the bottom-right corner inside the other three, so its turn is reflex
    (tl, tr, br, bl) = corner_list(word)
    inside = ((tl[0] + tr[0] + bl[0]) // 3, (tl[1] + tr[1] + bl[1]) // 3)
    return solver.corner_word([tl, tr, inside, bl])


def counterclockwise(word):
    (tl, tr, br, bl) = corner_list(word)
    return solver.corner_word([tl, bl, br, tr])


# Geometries of every case
def case_table():
    cases = []
    cases.append(dict(name="workload", cols=32, rows=32, pitch=4.5, angle=20.0, keystone=0.10, seed=1, refine=2,
                      about="32 x 32 grid at 4.5 px, rotated 20 degrees, 10 % keystone, centered"))
    cases.append(dict(name="refine", cols=24, rows=24, pitch=6.0, angle=-12.0, keystone=0.15, seed=2, refine=3,
                      noise=12.0, blur=1.0, corner_error=(12, 160),
                      about="24 x 24 grid at 6 px, noise 12, blur 1.0, corners off by up to 0.6 px, 3 rounds"))
    cases.append(dict(name="edges_beyond", cols=32, rows=32, corners=[(-10.0, -11.0), (278.0, -11.0), (278.0, 277.0), (-10.0, 277.0)],
                      seed=3, refine=0,
                      about="upright 32 x 32 grid at 9 px past every edge, column 29 at x = 255.5, row 22 at y = 191.5"))
    cases.append(dict(name="edges_near", cols=20, rows=20, pitch=7.0, angle=2.0, keystone=0.0, center=(187.5, 67.0),
                      seed=4, refine=2,
                      about="20 x 20 grid at 7 px with the timing row near y = 0 and the timing column near x = 255"))
    cases.append(dict(name="edges_below", cols=20, rows=20, pitch=7.0, angle=-3.0, keystone=0.0, center=(120.0, 162.0),
                      seed=12, refine=1, glare=[(17.4, 6.9, 21.5, 10.9)],
                      about="20 x 20 grid at 7 px past the bottom edge, glare on tile row 9 beside the timing column"))
    cases.append(dict(name="edges_below_row", cols=20, rows=20, pitch=7.0, angle=177.0, keystone=0.0,
                      center=(120.0, 127.0), seed=13, refine=1, glare=[(-1.0, 6.3, 21.0, 8.4)],
                      shade=[(-1.0, 4.6, 21.0, 6.3, 210)],
                      about="20 x 20 grid at 7 px turned 177 degrees, its timing row past the bottom edge, "
                            "glare over light modules on tile row 9 above it, so that the row's tiles hold light and "
                            "glare only"))
    cases.append(dict(name="one_line", cols=24, rows=24, pitch=6.0, angle=15.0, keystone=0.05, seed=5, refine=2,
                      glare=[(-1.0, -1.0, 25.0, 1.0)],
                      about="24 x 24 grid, the timing row hidden by glare, so every edge lies on the timing column"))
    cases.append(dict(name="few_edges", cols=24, rows=24, pitch=6.0, angle=15.0, keystone=0.05, seed=6, refine=2,
                      glare=[(-1.0, -1.0, 4.0, 1.0), (6.0, -1.0, 25.0, 1.0), (23.0, 0.0, 25.0, 25.0)],
                      about="24 x 24 grid, both timing patterns hidden except modules 4 and 5 of the row"))
    cases.append(dict(name="nonconvex", cols=16, rows=16, pitch=8.0, angle=5.0, keystone=0.0, seed=7, refine=2,
                      corner_change=dart, about="16 x 16 grid with the bottom-right corner pulled inside"))
    cases.append(dict(name="wrong_order", cols=16, rows=16, pitch=8.0, angle=5.0, keystone=0.0, seed=8, refine=2,
                      corner_change=counterclockwise, about="16 x 16 grid with the corners given counterclockwise"))
    cases.append(dict(name="prio", cols=20, rows=20, pitch=7.0, angle=26.6, keystone=0.05, seed=9, refine=2,
                      about="20 x 20 grid at 7 px, rotated 26.6 degrees, 5 % keystone"))
    cases.append(dict(name="flat_8", cols=8, rows=8, pitch=21.0, angle=1.5, keystone=0.0, seed=15, refine=0,
                      noise=0.0, drawn=True,
                      about="clean 8 x 8 grid at 21 px, turned 1.5 degrees, light 210 up to the region's edges"))
    cases.append(dict(name="flat_10", cols=10, rows=10, pitch=16.8, angle=-1.0, keystone=0.0, seed=16, refine=0,
                      noise=0.0, drawn=True,
                      about="clean 10 x 10 grid at 16.8 px, turned -1 degree, light 210 up to the region's edges"))
    cases.append(dict(name="flat_12", cols=12, rows=12, pitch=14.0, angle=0.5, keystone=0.0, seed=17, refine=0,
                      noise=0.0, drawn=True,
                      about="clean 12 x 12 grid at 14 px, turned 0.5 degrees, light 210 up to the region's edges"))
    cases.append(dict(name="flat_corner_10", cols=10, rows=10, pitch=7.0, angle=0.0, keystone=0.0,
                      center=(130.0, 94.0), seed=18, refine=2, quiet=215, noise_limit=6.0, drawn=True,
                      corner_tile=(160, 48),
                      about="upright 10 x 10 grid at 7 px in a quiet zone of 215, the tile at (160, 48) px holding "
                            "only its light top-right module and quiet zone"))
    cases.append(dict(name="flat_corner_26", cols=26, rows=26, pitch=5.0, angle=0.0, keystone=0.0,
                      center=(130.0, 110.0), seed=19, refine=2, quiet=215, noise_limit=6.0, drawn=True,
                      corner_tile=(192, 32),
                      about="upright 26 x 26 grid at 5 px in a quiet zone of 215, the tile at (192, 32) px holding "
                            "only its light top-right module and quiet zone"))

    # Uniform noise of 16 and 20 levels in every one-colour tile, quiet zone included
    for name, cols, pitch, angle, seed, spread in (("noisy_8", 8, 21.0, 1.5, 22, 16), ("noisy_10", 10, 16.8, -1.0, 23, 16),
                                                    ("noisy_12", 12, 14.0, 0.5, 24, 16),
                                                    ("noisier_8", 8, 21.0, -1.5, 25, 20),
                                                    ("noisier_10", 10, 16.8, 1.0, 26, 20),
                                                    ("noisier_12", 12, 14.0, -0.5, 27, 20)):
        cases.append(dict(name=name, cols=cols, rows=cols, pitch=pitch, angle=angle, keystone=0.0, center=(128.0, 96.0),
                          seed=seed, refine=0, noise=0.0, uniform=spread, drawn=True,
                          about=f"{cols} x {cols} grid at {pitch:g} px, turned {angle:g} "
                                f"{'degree' if abs(angle) == 1 else 'degrees'}, light 210 up to the region's edges, "
                                f"uniform noise of up to {spread} levels"))
    cases.append(dict(name="refine_noisy", cols=18, rows=18, pitch=3.9, angle=0.0, keystone=0.0, center=(126.9, 96.6),
                      seed=28, refine=2, noise=0.0, uniform=16, quiet=215, drawn=True, corner_tile=(160, 48),
                      timing_tile=(160, 48), truth_limit=0.1,
                      about="upright 18 x 18 grid at 3.9 px in a quiet zone of 215, uniform noise of up to 16 levels, "
                            "the tile at (160, 48) px holding timing samples, its light top-right module and quiet zone"))

    # Modules of 23.5 px, whose dark areas hold whole 3 x 3 tile neighbourhoods of one colour
    for name, spread in (("large_8", 0), ("large_noisy_8", 16)):
        cases.append(dict(name=name, cols=8, rows=8, pitch=23.5, angle=0.5, keystone=0.0, center=(128.0, 96.0),
                          seed=63, refine=0, noise=0.0, uniform=spread, drawn=True,
                          about=f"8 x 8 grid at 23.5 px, turned 0.5 degrees, light 210 up to the region's edges, "
                                f"uniform noise of up to {spread} levels, with one-colour areas wider than a tile's "
                                f"neighbourhood"))

    # Low contrast with marks of 16 to 240 outside a quiet zone of one module
    # The marks' extremes put the region's midpoint at 128, between the symbol's two levels but within the noise of
    # its light modules at light 130.
    for name, pitch, angle, light, seed in (("faint_6", 6.0, 3.0, 130, 29), ("faint_9", 9.0, -2.0, 135, 30)):
        cases.append(dict(name=name, cols=16, rows=16, pitch=pitch, angle=angle, keystone=0.0, center=(128.0, 96.0),
                          seed=seed, refine=0, noise=0.0, uniform=3, dark=110, light=light, quiet=130, marks=40,
                          mark_levels=(16, 240), mark_ring=2.0, midpoint_range=15,
                          about=f"16 x 16 grid at {pitch:g} px, turned {angle:g} degrees, dark 110, light {light}, "
                                f"quiet zone 130, uniform noise of up to 3 levels, 40 marks of 16 to 240 outside a "
                                f"quiet zone of one module"))

    # Tiles at the flat boundary of a noise-free region, whose noise floor is 0
    # The flat tile's mark of level 0 lowers the region's minimum, so that the region's midpoint and the neighbour's
    # record read its module apart.
    cases.append(dict(name="boundary_kept", cols=8, rows=8, pitch=21.0, angle=0.0, keystone=0.0, center=(135.5, 98.5),
                      seed=21, refine=0, noise=0.0, shade=[(2.25, 3.25, 2.75, 3.75, 202)], boundary_tile=(96, 80),
                      boundary_margin=8,
                      about="clean upright 8 x 8 grid at 21 px, a shade of 202 on module (2, 3), whose tile at "
                            "(96, 80) px holds 202 to 210"))
    cases.append(dict(name="boundary_flat", cols=8, rows=8, pitch=21.0, angle=0.0, keystone=0.0, center=(135.5, 98.5),
                      seed=21, refine=0, noise=0.0, shade=[(2.0, 3.0, 3.0, 4.0, 108), (2.25, 3.25, 2.75, 3.75, 115)],
                      marks=[(8, 100, 4, 0)], boundary_tile=(96, 80), boundary_margin=7,
                      about="clean upright 8 x 8 grid at 21 px, module (2, 3) shaded 108 with 115 at its middle, so "
                            "that its tile at (96, 80) px holds 108 to 115, and a mark of level 0 at (8, 100) px"))
    # A symbol whose last tile row holds both colours above a dark area of less contrast, in tile column 2
    # Each tile row of the symbol but the last sits above a tile row of the same two colours, so only here do a
    # closed tile's record and the record of the tile below it read the symbol apart.
    cases.append(dict(name="row_apart", cols=12, rows=12, pitch=8.0, angle=0.0, keystone=0.0, center=(72.0, 80.0),
                      seed=31, refine=0, noise=0.0, shade=[(0.25, 12.0, 4.5, 15.0, 50)], marks=[(33, 129, 6, 0)],
                      drawn=True, apart_tile=(32, 112),
                      about="clean upright 12 x 12 grid at 8 px whose last module row ends at y = 128, above a dark "
                            "area of 50 with a mark of 0 at (33, 129) px in tile row 8, tile columns 1 to 3"))
    cases.append(dict(name="walk_stall", cols=32, rows=32, pitch=4.5, angle=20.0, keystone=0.10, seed=20, refine=0,
                      about="32 x 32 grid at 4.5 px, rotated 20 degrees, 10 % keystone, no refinement"))
    cases.append(dict(name="rect", cols=12, rows=20, pitch=6.0, angle=8.0, keystone=0.05, seed=10, refine=2,
                      about="12 columns by 20 rows at 6 px, rotated 8 degrees"))
    cases.append(dict(name="tiny", cols=8, rows=8, pitch=12.0, angle=10.0, keystone=0.0, seed=11, refine=0,
                      about="8 x 8 grid at 12 px, rotated 10 degrees, no refinement"))
    return cases


# Scatter marks over the region, keeping them off the symbol and a quiet zone of one module, every other mark within
# a ring of the given modules around that quiet zone
# Every half pixel of a mark and its rim is mapped back to the grid, as a quiet zone may cut a mark between its
# corners.
def scattered_marks(case, count, ring, levels):
    cols, rows = case["cols"], case["rows"]
    corners = scene.placed_corners(cols, rows, case["pitch"], case["angle"], case["keystone"],
                                   case.get("center", (127.5, 95.5)))
    inverse = np.linalg.inv(scene.homography(cols, rows, corners))
    generator = random.Random(case["seed"] * 31 + 5)
    marks = []
    while len(marks) < count:
        size = generator.randint(3, 8)
        left = generator.randrange(0, scene.REGION_WIDTH - size + 1)
        top = generator.randrange(0, scene.REGION_HEIGHT - size + 1)
        steps = np.arange(-1.0, size + 0.5, 0.5)
        ys, xs = np.meshgrid(top + steps, left + steps, indexing="ij")
        w = inverse[2, 0] * xs + inverse[2, 1] * ys + inverse[2, 2]
        u = (inverse[0, 0] * xs + inverse[0, 1] * ys + inverse[0, 2]) / w
        v = (inverse[1, 0] * xs + inverse[1, 1] * ys + inverse[1, 2]) / w
        if np.any((u >= -1.0) & (u <= cols + 1.0) & (v >= -1.0) & (v <= rows + 1.0)):
            continue
        near = (u >= -1.0 - ring) & (u <= cols + 1.0 + ring) & (v >= -1.0 - ring) & (v <= rows + 1.0 + ring)
        if len(marks) % 2 == 0 and not near.any():
            continue
        level = generator.randint(*levels)
        marks.append((left, top, size, levels[len(marks)] if len(marks) < 2 else level))
    return marks


def build_scene(case):
    marks = case.get("marks", ())
    if isinstance(marks, int):
        marks = scattered_marks(case, marks, case["mark_ring"], case["mark_levels"])
    options = dict(seed=case["seed"], blur=case.get("blur", 0.7), noise=case.get("noise", 3.0),
                   glare=case.get("glare", ()), quiet=case.get("quiet", scene.LIGHT),
                   noise_limit=case.get("noise_limit"), shade=case.get("shade", ()), dark=case.get("dark", scene.DARK),
                   light=case.get("light", scene.LIGHT), uniform=case.get("uniform", 0), marks=marks)
    if "corners" in case:
        cols, rows = case["cols"], case["rows"]
        bits = scene.symbol_bits(cols, rows, case["seed"])
        matrix = scene.homography(cols, rows, case["corners"])
        image = scene.render(bits, matrix, case["seed"], options["blur"], options["noise"], options["glare"],
                             options["quiet"], options["noise_limit"], options["shade"], options["dark"],
                             options["light"], options["uniform"], options["marks"])
        return dict(image=image, corner_word=scene.corner_word_of(case["corners"]), homography=matrix, bits=bits,
                    corners=case["corners"], marks=marks)
    picture = scene.scene(case["cols"], case["rows"], case["pitch"], case["angle"], case["keystone"],
                          case.get("center", (127.5, 95.5)), **options)
    picture["marks"] = marks
    return picture


def pixel_beats(image):
    beats = []
    for py in range(image.shape[0]):
        for column in range(image.shape[1] // 8):
            word = 0
            for pixel in range(8):
                word |= int(image[py, 8 * column + pixel]) << (8 * pixel)
            beats.append(word)
    return beats


def checksum(beats):
    return sum((beat & 0xFFFFFFFF) + (beat >> 32) for beat in beats) & 0xFFFFFFFF


def symbol_errors(case, result, bits):
    errors = 0
    for row in range(case["rows"]):
        for col in range(case["cols"]):
            errors += ((result["rows"][row] >> col) & 1) != bits[row][col]
    return errors


# Count the timing-row samples below the region, and those that the record of tile row 9 would turn
def row_samples_below(image, corner_word, cols, rows):
    image = job.stored_image(np.asarray(image, dtype=np.uint8))
    records = loader.tile_records(loader.tiles(image.tolist()))
    h, _ = solver.solve_round(solver.corner_coordinates(corner_word), None, cols, rows)
    below = [sample for sample in job.timing_samples(h, cols, rows, image, records)[0] if sample[3] >= 192 * 256]
    turned = 0
    for value, threshold, x_c, _ in below:
        low, high = records[16 * 9 + (min(max(x_c >> 8, 0), 255) >> 4)]
        turned += edge.dark(value, threshold) != edge.dark(value, low + high)
    return len(below), turned


# Tiles, records and flat marks of a region as the loader writes them
def tile_view(image):
    image = job.stored_image(np.asarray(image, dtype=np.uint8))
    tiles = loader.tiles(image.tolist())
    return image, tiles, loader.tile_records(tiles), loader.flat_tiles(tiles), loader.noise_floors(tiles)


def tile_at(left, top):
    return 16 * (top >> 4) + (left >> 4)


# Hold the model to the drawn symbol, and count the flat tiles that the case exercises
# A case marked drawn must read every module as drawn, so a model that does not fails here and writes no vectors.
def check_drawn(case, result, image, corner_word):
    cols, rows = case["cols"], case["rows"]
    bits = scene.symbol_bits(cols, rows, case["seed"])
    errors = symbol_errors(case, result, bits)
    if errors:
        raise AssertionError(f"{case['name']}: the model reads {errors} of {cols * rows} modules otherwise than drawn")

    # Count module centers and timing samples in flat tiles, and those that the tile's own midpoint would turn
    image, tiles, records, flat_marks, floors = tile_view(image)
    flat = 0
    turned = 0
    for row in range(rows):
        for col in range(cols):
            sample = lane.sample(result["h"], 8 * col + 4, 8 * row + 4, image, records, True)
            low, high = tiles[sample["tile"]]
            if flat_marks[sample["tile"]]:
                flat += 1
                turned += edge.dark(sample["value"], low + high) != bool(bits[row][col])
    h, _ = solver.solve_round(solver.corner_coordinates(corner_word), None, cols, rows)
    samples = [sample for axis in (0, 1) for sample in job.timing_samples(h, cols, rows, image, records)[axis]]
    flat_samples = []
    for value, threshold, x_c, y_c in samples:
        low, high = tiles[lane.tile_of(x_c, y_c)]
        if flat_marks[lane.tile_of(x_c, y_c)]:
            flat_samples.append(edge.dark(value, threshold) != edge.dark(value, low + high))
    notes = [f"noise floor {floors[0]} on tile row 0, {floors[-1]} on tile row 11; flat tiles {sum(flat_marks)}, "
             f"module centers in flat tiles {flat}, of which {turned} read the other way with the tile's own midpoint"]

    # Check that the top-right module center lies in the named tile, and that the tile is flat
    if "corner_tile" in case:
        left, top = case["corner_tile"]
        low, high = tiles[tile_at(left, top)]
        corner = lane.sample(result["h"], 8 * cols - 4, 4, image, records, True)
        if not flat_marks[tile_at(left, top)] or corner["tile"] != tile_at(left, top):
            raise AssertionError(f"{case['name']}: the top-right module center is not in the flat tile at {left, top}")
        notes.append(f"tile at ({left}, {top}) px: minimum {low}, maximum {high}, top-right module value "
                     f"{corner['value'] / 256:.1f}")
    if case["refine"] > 0:
        notes.append(f"round 1: timing samples in flat tiles {len(flat_samples)}, of which {sum(flat_samples)} read "
                     f"the other way with the tile's own midpoint")
    return notes


# Check that round 1 takes timing samples in the named tile, a flat tile of light pixels only
def check_timing_tile(case, image, corner_word):
    left, top = case["timing_tile"]
    tile = tile_at(left, top)
    image, tiles, records, flat_marks, _ = tile_view(image)
    low, high = tiles[tile]
    light = case.get("light", scene.LIGHT)
    if not flat_marks[tile] or 2 * low <= case.get("dark", scene.DARK) + light:
        raise AssertionError(f"{case['name']}: the tile at {left, top} px holds {low} to {high}")
    h, _ = solver.solve_round(solver.corner_coordinates(corner_word), None, case["cols"], case["rows"])
    samples = job.timing_samples(h, case["cols"], case["rows"], image, records)
    inside = [len([s for s in samples[axis] if lane.tile_of(s[2], s[3]) == tile]) for axis in (0, 1)]
    if inside[0] == 0:
        raise AssertionError(f"{case['name']}: no timing-row sample of round 1 in the tile at {left, top} px")
    record_low, record_high = records[tile]
    return [f"round 1: {inside[0]} timing-row and {inside[1]} timing-column samples in the tile at ({left}, {top}) px, "
            f"which holds {low} to {high} and takes the record {record_low} to {record_high}"]


# Check the final fit against the homography that drew the symbol, at every module center
def check_truth(case, result):
    cols, rows = case["cols"], case["rows"]
    corners = scene.placed_corners(cols, rows, case["pitch"], case["angle"], case["keystone"],
                                   case.get("center", (127.5, 95.5)))
    truth = solver.true_homography(cols, rows, corners)
    worst = solver.reprojection_error(result["h"], truth, cols, rows)
    if worst > case["truth_limit"]:
        raise AssertionError(f"{case['name']}: the final fit lies {worst:.4f} px from the true homography")
    return [f"final fit within {worst:.4f} px of the true homography at the module centers "
            f"(limit {case['truth_limit']} px)"]


# Check that every module center in a tile of at least the given range reads as the tile's own midpoint gives
def check_midpoints(case, result, image):
    image, tiles, records, flat_marks, floors = tile_view(image)
    bits = scene.symbol_bits(case["cols"], case["rows"], case["seed"])
    checked = 0
    flat = 0
    apart = []
    for col, row, x_c, y_c, outside, bit in result["centers"]:
        low, high = tiles[lane.tile_of(x_c, y_c)]
        if high - low < case["midpoint_range"]:
            continue
        sample = lane.sample(result["h"], 8 * col + 4, 8 * row + 4, image, records, True)
        checked += 1
        flat += flat_marks[sample["tile"]]
        if bit != int(2 * sample["value"] < (low + high) * 256):
            apart.append((col, row))
    if apart:
        raise AssertionError(f"{case['name']}: modules {apart} read otherwise than their own tile's midpoint gives")
    undrawn = symbol_errors(case, result, bits)
    return [f"noise floor {floors[0]} on tile row 0, {floors[-1]} on tile row 11, flat below "
            f"{2 * floors[-1] + loader.FLAT_MARGIN} on tile row 11; flat tiles {sum(flat_marks)}",
            f"{checked} module centers in tiles of range {case['midpoint_range']} or more read as their own "
            f"midpoint gives, {flat} of them in flat tiles; modules read otherwise than drawn: {undrawn}"]


# Check that the named tile holds both colours of the symbol, and that the record of the tile below it would read
# some of its module centers otherwise
def check_apart(case, result, image):
    left, top = case["apart_tile"]
    tile = tile_at(left, top)
    image, tiles, records, flat_marks, _ = tile_view(image)
    below = tile + loader.TILE_COLUMNS
    low, high = tiles[tile]
    below_low, below_high = tiles[below]
    if flat_marks[tile] or flat_marks[below] or records[tile] != tiles[tile]:
        raise AssertionError(f"{case['name']}: the tile at {left, top} px or the one below it is flat")
    apart = []
    for col, row, x_c, y_c, outside, bit in result["centers"]:
        sample = lane.sample(result["h"], 8 * col + 4, 8 * row + 4, image, records, True)
        if sample["tile"] == tile and bit != int(2 * sample["value"] < (below_low + below_high) * 256):
            apart.append((col, row))
    if not apart:
        raise AssertionError(f"{case['name']}: the record of the tile below {left, top} px reads no module apart")
    return [f"tile at ({left}, {top}) px holds {low} to {high}, the tile below it {below_low} to {below_high}, whose "
            f"record reads modules {apart} otherwise"]


# Check that the named tile lies at the flat boundary as intended, and find the module centers in it that its own
# midpoint and the widest neighbour's record read apart
def check_boundary(case, result, image):
    left, top = case["boundary_tile"]
    tile = tile_at(left, top)
    image, tiles, records, flat_marks, floors = tile_view(image)
    low, high = tiles[tile]
    floor = floors[tile // loader.TILE_COLUMNS]
    margin = case["boundary_margin"]
    flat = margin < loader.FLAT_MARGIN
    neighbour = loader.widest_neighbour(tiles, tile)
    if high - low != 2 * floor + margin or flat_marks[tile] != flat:
        raise AssertionError(f"{case['name']}: the tile at {left, top} px holds {low} to {high} on a floor of {floor}")
    if records[tile] != (tiles[neighbour] if flat else tiles[tile]):
        raise AssertionError(f"{case['name']}: the tile at {left, top} px takes the record {records[tile]}")
    neighbour_low, neighbour_high = tiles[neighbour]
    apart = []
    for col, row, m, n in [point for lane_index in (0, 1) for point in lane.walk_points(case["cols"], case["rows"],
                                                                                        lane_index, 2)]:
        sample = lane.sample(result["h"], m, n, image, records, True)
        own = edge.dark(sample["value"], low + high)
        if sample["tile"] == tile and own != edge.dark(sample["value"], neighbour_low + neighbour_high):
            apart.append((col, row, sample["value"], sample["bit"]))
    if not apart:
        raise AssertionError(f"{case['name']}: no module center in the tile at {left, top} px reads apart")
    region = min(low for low, _ in tiles) + max(high for _, high in tiles)
    return [f"tile at ({left}, {top}) px: minimum {low}, maximum {high}, noise floor {floor}, "
            f"{'flat' if flat else 'not flat'} at range 2 x {floor} + {margin}; widest neighbour at "
            f"({16 * (neighbour % 16)}, {16 * (neighbour // 16)}) px holds {neighbour_low} to {neighbour_high}; "
            f"region minimum plus maximum {region}",
            "module centers that the tile's midpoint and the neighbour's record read apart: "
            + ", ".join(f"({col}, {row}) value {value / 256:.1f} reads {'dark' if bit else 'light'}"
                        for col, row, value, bit in apart)]


# Check what each kind of case is there to show
def check_case(case, result, image, corner_word):
    name = case["name"]
    notes = []
    if name in ("nonconvex", "wrong_order"):
        assert not result["walk"] and result["events"] & job.STATUS_CORNERS, name
    else:
        assert result["walk"], f"{name}: the model ends the job without a walk"
    if case.get("drawn"):
        notes += check_drawn(case, result, image, corner_word)
    if "timing_tile" in case:
        notes += check_timing_tile(case, image, corner_word)
    if "truth_limit" in case:
        notes += check_truth(case, result)
    if "midpoint_range" in case:
        notes += check_midpoints(case, result, image)
    if "boundary_tile" in case:
        notes += check_boundary(case, result, image)
    if "apart_tile" in case:
        notes += check_apart(case, result, image)
    if name == "few_edges":
        assert result["edges"] < 4 and result["events"] & job.STATUS_EDGES, result["edges"]
    if name == "one_line":
        assert all(round_["edges"] >= 4 for round_ in result["rounds"]), result["rounds"]
    if name == "edges_near":
        assert result["edges"] >= 20, result["edges"]
    if name == "edges_below":
        below = [center for center in result["centers"] if center[3] >= 192 * 256]
        assert below and all(center[4] and center[5] == 0 for center in below)
        notes.append(f"{len(below)} centers below the region")
    if name == "edges_below_row":
        below, turned = row_samples_below(image, corner_word, case["cols"], case["rows"])
        assert below and turned >= 8, (f"{name}: {turned} of the {below} timing-row samples below the region read the "
                                       f"other way with the record of tile row 9, expected 8 or more")
        notes.append(f"round 1: {below} timing-row samples below the region, {turned} of them read the other way "
                     f"with the threshold of tile row 9")
    if name == "edges_beyond":
        outside = [center for center in result["centers"] if center[4]]
        clamped_x = [center for center in result["centers"] if 255 * 256 <= center[2] < 256 * 256 and not center[4]]
        clamped_y = [center for center in result["centers"] if 191 * 256 <= center[3] < 192 * 256 and not center[4]]
        assert outside and clamped_x and clamped_y
        assert all(center[5] == 0 for center in outside)
        sides = dict(left=any(c[2] < 0 for c in outside), right=any(c[2] >= 256 * 256 for c in outside),
                     top=any(c[3] < 0 for c in outside), bottom=any(c[3] >= 192 * 256 for c in outside))
        assert all(sides.values()), sides
        notes.append(f"{len(outside)} centers outside the region, {len(clamped_x)} with x in [255, 256), "
                     f"{len(clamped_y)} with y in [191, 192)")
    return notes


def write_case(directory, case):
    started = time.time()
    picture = build_scene(case)
    corner_word = picture["corner_word"]
    if "corner_error" in case:
        corner_word = perturbed(corner_word, *case["corner_error"])
    if "corner_change" in case:
        corner_word = case["corner_change"](corner_word)
    result = job.run(picture["image"], corner_word, case["cols"], case["rows"], case["refine"])
    notes = check_case(case, result, picture["image"], corner_word)

    flags = 0
    if result["walk"]:
        flags |= FLAG_H | FLAG_WALK
        if case["refine"] > 0:
            flags |= FLAG_EDGES
    words = [(corner_word >> (32 * index)) & 0xFFFFFFFF for index in range(5)]
    words += [case["cols"] | (case["rows"] << 8), case["refine"], result["events"], flags, result["edges"] or 0]
    words += [value & 0xFFFFFFFF for value in (result["h"] or [0] * 8)]
    words += (result["rows"] + [0] * ROW_WORDS)[:ROW_WORDS]
    beats = pixel_beats(picture["image"])
    words += [checksum(beats), MARKER]

    # Write the pixel beats and the expectations
    header = f"// Generated by {COMMAND}; do not edit\n"
    with open(os.path.join(directory, case["name"] + ".hex"), "w") as handle:
        handle.write(header)
        handle.write(f"// {case['about']}: 6144 beats of 8 pixels, pixel 0 in bits 7:0\n")
        handle.writelines(f"{beat:016x}\n" for beat in beats)

    labels = ["corner word bits 31:0", "corner word bits 63:32", "corner word bits 95:64", "corner word bits 127:96",
              "corner word bits 143:128", "GRID", "REFINE", "STATUS events", "checks: 1 H, 2 EDGES, 4 walk",
              "EDGES"] + [f"H{index}" for index in range(8)] + [f"row {row}" for row in range(ROW_WORDS)] + [
              "pixel checksum", "end marker"]
    with open(os.path.join(directory, case["name"] + ".txt"), "w") as handle:
        handle.write(header)
        handle.write(f"// {case['about']}\n")
        handle.write(f"// seed {case['seed']}, corners {corner_list(corner_word)} (1/256 px)\n")
        for index, round_ in enumerate(result["rounds"]):
            handle.write(f"// round {index + 1}: {round_['edges']} edges, flags {round_['flags'] or 'none'}\n")
        if result["walk"]:
            handle.write(f"// modules that differ from the drawn symbol: {symbol_errors(case, result, picture['bits'])}\n")
        for note in notes:
            handle.write(f"// {note}\n")
        for label, word in zip(labels, words):
            handle.write(f"{word:08x} // {label}\n")
    print(f"write_cases: {case['name']} written, events 0x{result['events']:02x}, edges {result['edges']}, "
          f"{time.time() - started:.1f} s", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for case in case_table():
        if not arguments.names or case["name"] in arguments.names:
            write_case(arguments.out, case)


if __name__ == "__main__":
    main()
