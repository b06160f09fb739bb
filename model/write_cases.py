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
                      center=(120.0, 127.0), seed=13, refine=1, glare=[(-1.0, 4.6, 21.0, 8.4)],
                      about="20 x 20 grid at 7 px turned 177 degrees, its timing row past the bottom edge, "
                            "glare on tile row 9 above it"))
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
    cases.append(dict(name="contrast_32", cols=8, rows=8, pitch=21.0, angle=0.0, keystone=0.0, center=(135.5, 98.5),
                      seed=21, refine=0, noise=0.0, shade=[(2.25, 3.25, 2.75, 3.75, 178)], contrast_tile=(96, 80),
                      about="clean upright 8 x 8 grid at 21 px, a shade of 178 on module (2, 3), whose tile at "
                            "(96, 80) px holds 178 to 210"))
    cases.append(dict(name="walk_stall", cols=32, rows=32, pitch=4.5, angle=20.0, keystone=0.10, seed=20, refine=0,
                      about="32 x 32 grid at 4.5 px, rotated 20 degrees, 10 % keystone, no refinement"))
    cases.append(dict(name="rect", cols=12, rows=20, pitch=6.0, angle=8.0, keystone=0.05, seed=10, refine=2,
                      about="12 columns by 20 rows at 6 px, rotated 8 degrees"))
    cases.append(dict(name="tiny", cols=8, rows=8, pitch=12.0, angle=10.0, keystone=0.0, seed=11, refine=0,
                      about="8 x 8 grid at 12 px, rotated 10 degrees, no refinement"))
    return cases


def build_scene(case):
    options = dict(seed=case["seed"], blur=case.get("blur", 0.7), noise=case.get("noise", 3.0),
                   glare=case.get("glare", ()), quiet=case.get("quiet", scene.LIGHT),
                   noise_limit=case.get("noise_limit"), shade=case.get("shade", ()))
    if "corners" in case:
        cols, rows = case["cols"], case["rows"]
        bits = scene.symbol_bits(cols, rows, case["seed"])
        matrix = scene.homography(cols, rows, case["corners"])
        image = scene.render(bits, matrix, case["seed"], options["blur"], options["noise"], options["glare"],
                             options["quiet"], options["noise_limit"], options["shade"])
        return dict(image=image, corner_word=scene.corner_word_of(case["corners"]), homography=matrix, bits=bits)
    return scene.scene(case["cols"], case["rows"], case["pitch"], case["angle"], case["keystone"],
                       case.get("center", (127.5, 95.5)), **options)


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


# Count the timing-row samples below the region, and those that the tile of row 9 would turn
def row_samples_below(image, corner_word, cols, rows):
    image = job.stored_image(np.asarray(image, dtype=np.uint8))
    tiles = loader.tiles(image.tolist())
    h, _ = solver.solve_round(solver.corner_coordinates(corner_word), None, cols, rows)
    below = [sample for sample in job.timing_samples(h, cols, rows, image, tiles)[0] if sample[3] >= 192 * 256]
    turned = 0
    for value, threshold, x_c, _ in below:
        low, high = tiles[16 * 9 + (min(max(x_c >> 8, 0), 255) >> 4)]
        turned += edge.dark(value, threshold) != edge.dark(value, low + high)
    return len(below), turned


# Hold the model to the drawn symbol, and count the flat tiles that the case exercises
# A case marked drawn must read every module as drawn, so a model that does not fails here and writes no vectors.
def check_drawn(case, result, image, corner_word):
    cols, rows = case["cols"], case["rows"]
    bits = scene.symbol_bits(cols, rows, case["seed"])
    errors = symbol_errors(case, result, bits)
    if errors:
        raise AssertionError(f"{case['name']}: the model reads {errors} of {cols * rows} modules otherwise than drawn")

    # Count module centers and timing samples in flat tiles, and those that the tile's own midpoint would turn
    image = job.stored_image(np.asarray(image, dtype=np.uint8))
    tiles = loader.tiles(image.tolist())
    flat = 0
    turned = 0
    for row in range(rows):
        for col in range(cols):
            sample = lane.sample(result["h"], 8 * col + 4, 8 * row + 4, image, tiles, True)
            low, high = tiles[sample["tile"]]
            if high - low < lane.FLAT_CONTRAST:
                flat += 1
                turned += edge.dark(sample["value"], low + high) != bool(bits[row][col])
    h, _ = solver.solve_round(solver.corner_coordinates(corner_word), None, cols, rows)
    samples = [sample for axis in (0, 1) for sample in job.timing_samples(h, cols, rows, image, tiles)[axis]]
    flat_samples = []
    for value, threshold, x_c, y_c in samples:
        low, high = tiles[lane.tile_of(x_c, y_c)]
        if high - low < lane.FLAT_CONTRAST:
            flat_samples.append(edge.dark(value, threshold) != edge.dark(value, low + high))
    notes = [f"region level {lane.region_level(tiles)}, module centers in flat tiles {flat}, of which {turned} read "
             f"the other way with the tile's own midpoint"]

    # Check that the top-right module center lies in the named tile, and that the tile is flat
    if "corner_tile" in case:
        left, top = case["corner_tile"]
        low, high = tiles[16 * (top >> 4) + (left >> 4)]
        corner = lane.sample(result["h"], 8 * cols - 4, 4, image, tiles, True)
        if high - low >= lane.FLAT_CONTRAST or corner["tile"] != 16 * (top >> 4) + (left >> 4):
            raise AssertionError(f"{case['name']}: the top-right module center is not in the flat tile at {left, top}")
        notes.append(f"tile at ({left}, {top}) px: minimum {low}, maximum {high}, top-right module value "
                     f"{corner['value'] / 256:.1f}")
    if case["refine"] > 0:
        notes.append(f"round 1: timing samples in flat tiles {len(flat_samples)}, of which {sum(flat_samples)} read "
                     f"the other way with the tile's own midpoint")
    return notes


# Find the lane 1 module centers in the named tile that its own midpoint and the region's level read apart
# The tile must hold a maximum less minimum of 32 or 33 with bit 1 of its maximum set, the least contrast that is not
# flat, so that a maximum read without that bit would make the tile flat.
def check_contrast(case, result, image):
    left, top = case["contrast_tile"]
    tile = 16 * (top >> 4) + (left >> 4)
    image = job.stored_image(np.asarray(image, dtype=np.uint8))
    tiles = loader.tiles(image.tolist())
    low, high = tiles[tile]
    if high - low not in (lane.FLAT_CONTRAST, lane.FLAT_CONTRAST + 1) or not high & 2:
        raise AssertionError(f"{case['name']}: the tile at {left, top} px holds {low} to {high}")
    level = lane.region_level(tiles)
    turned = []
    for col, row, m, n in lane.walk_points(case["cols"], case["rows"], 1, 2):
        sample = lane.sample(result["h"], m, n, image, tiles, True)
        if sample["tile"] == tile and edge.dark(sample["value"], low + high) != edge.dark(sample["value"], level):
            turned.append((col, row, sample["value"]))
    if not turned:
        raise AssertionError(f"{case['name']}: no lane 1 module center in the tile at {left, top} px reads apart")
    return [f"tile at ({left}, {top}) px: minimum {low}, maximum {high}, region level {level}",
            "lane 1 module centers that the tile's midpoint and the region's level read apart: "
            + ", ".join(f"({col}, {row}) value {value / 256:.1f}" for col, row, value in turned)]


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
    if "contrast_tile" in case:
        notes += check_contrast(case, result, image)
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
        assert below and turned >= 8, (below, turned)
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
