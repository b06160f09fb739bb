# Lane rate case vectors

import argparse
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import job
import sweep
import write_cases

COMMAND = "python3 model/lane_rate_cases.py"
CASE_WORDS = 52

# Turned 14 x 14 grid at the sweep's worst pitch and rotation
TURNED_MODULES = 14
TURNED_PITCH = 8.8
TURNED_ANGLE = 25.25
SUBPIXEL_OFFSETS = [(0.0, 0.0), (0.25, 0.75), (0.5, 0.5), (0.75, 0.25)]

# Upright squares at 10 px, whose two lanes always read disjoint row phases
SQUARE_PITCH = 10.0
SQUARE_CYCLES = {10: 63, 12: 81, 14: 105, 16: 129}
WORKLOAD_CYCLES = 512

SWEEP_CASES = 8
SWEEP_MODULES = (10, 22)
SWEEP_WORKERS = 4
DISTINCT_PITCH = 1.0
DISTINCT_ANGLE = 2.0


def degrees(angle):
    return f"{angle:g} degree" + ("" if angle == 1 else "s")


def centered(offset):
    return (sweep.REGION_CENTER[0] + offset[0], sweep.REGION_CENTER[1] + offset[1])


def square_case(name, modules, pitch, angle, offset, seed, expected, about):
    return dict(name=name, cols=modules, rows=modules, pitch=pitch, angle=angle, keystone=0.0,
                center=centered(offset), seed=seed, refine=0, expected=expected, about=about)


def sweep_rates(task):
    geometries, rule = task
    order = next(order for order in sweep.ORDERS if order.name == "row")
    return sweep.simulate(geometries, order, rule)[0]


# Rank the sweep geometries of 10 to 22 modules by their rate under either rule
def sweep_worst(workers):
    geometries, _ = sweep.sweep_geometries(sweep.sweep_pitches(), sweep.sweep_rotations())
    geometries = [g for g in geometries if SWEEP_MODULES[0] <= g.cols <= SWEEP_MODULES[1]]
    chunks = sweep.chunked(geometries, 1000)
    tasks = [(chunk, rule) for rule in ("fixed", "toggle") for chunk in chunks]
    with multiprocessing.Pool(workers) as pool:
        outcomes = pool.map(sweep_rates, tasks)
    fixed = np.concatenate(outcomes[:len(chunks)])
    toggle = np.concatenate(outcomes[len(chunks):])
    rates = np.minimum(fixed, toggle)
    print(f"lane_rate_cases: swept {len(geometries)} geometries of {SWEEP_MODULES[0]} to {SWEEP_MODULES[1]} "
          f"modules, {int((rates < sweep.TARGET_RATE).sum())} below {sweep.TARGET_RATE} under either rule",
          flush=True)

    # Keep the worst origin offset of each pitch and rotation
    worst = {}
    for index, geometry in enumerate(geometries):
        key = (geometry.pitch, geometry.rotation)
        if key not in worst or rates[index] < worst[key][0]:
            worst[key] = (rates[index], fixed[index], toggle[index], geometry)
    return sorted(worst.values(), key=lambda entry: entry[0])


def near(first, second):
    return (first.cols == second.cols and abs(first.pitch - second.pitch) < DISTINCT_PITCH
            and abs(first.rotation - second.rotation) < DISTINCT_ANGLE)


# Take the worst of each module count first, then the lowest of the rest that lie apart from those
def sweep_picks(ranked):
    picks = []
    for rate, fixed, toggle, geometry in ranked:
        if rate >= sweep.TARGET_RATE or any(pick[3].cols == geometry.cols for pick in picks):
            continue
        if geometry.cols == TURNED_MODULES and near(geometry, turned_geometry()):
            continue
        picks.append((rate, fixed, toggle, geometry))
    for rate, fixed, toggle, geometry in ranked:
        if len(picks) >= SWEEP_CASES:
            break
        if any(near(pick[3], geometry) for pick in picks) or near(geometry, turned_geometry()):
            continue
        picks.append((rate, fixed, toggle, geometry))
    return sorted(picks, key=lambda pick: (pick[3].cols, pick[0]))


def turned_geometry():
    x, y = sweep.similarity_centers(TURNED_PITCH, TURNED_ANGLE, (0.0, 0.0), TURNED_MODULES)
    return sweep.Geometry("turned", TURNED_PITCH, TURNED_ANGLE, -1, x, y)


def case_table(workers):
    cases = []
    workload = next(case for case in write_cases.case_table() if case["name"] == "workload")
    cases.append(dict(workload, expected=WORKLOAD_CYCLES))

    offsets = SUBPIXEL_OFFSETS + sweep.PHASES
    for index, offset in enumerate(offsets):
        cases.append(square_case(f"turned14_offset{index}", TURNED_MODULES, TURNED_PITCH, TURNED_ANGLE, offset,
                                 20 + index, None,
                                 f"14 x 14 grid at 8.8 px, 25.25 degrees, center offset ({offset[0]:g}, "
                                 f"{offset[1]:g}) px"))

    for index, (rate, fixed, toggle, geometry) in enumerate(sweep_picks(sweep_worst(workers))):
        offset = sweep.PHASES[geometry.phase]
        name = f"sweep{geometry.cols}_{geometry.pitch:g}px_{geometry.rotation:g}deg"
        cases.append(square_case(name, geometry.cols, geometry.pitch, geometry.rotation, offset, 40 + index, None,
                                 f"{geometry.cols} x {geometry.cols} grid at {geometry.pitch:g} px, "
                                 f"{degrees(geometry.rotation)}, sweep offset {geometry.phase}; sweep model "
                                 f"{fixed:.3f} fixed, {toggle:.3f} alternating"))

    for modules, cycles in SQUARE_CYCLES.items():
        cases.append(square_case(f"square{modules}", modules, SQUARE_PITCH, 0.0, (0.0, 0.0), 60 + modules, cycles,
                                 f"upright {modules} x {modules} grid at 10 px, no bank conflict"))
    return cases


def write_case(directory, case):
    started = time.time()
    picture = write_cases.build_scene(case)
    corner_word = picture["corner_word"]
    result = job.run(picture["image"], corner_word, case["cols"], case["rows"], case["refine"])
    if not result["walk"] or any(center[4] for center in result["centers"]):
        raise AssertionError(f"{case['name']}: the walk is missing or leaves the region")

    # Lay out the words as the main testbench reads them
    words = [(corner_word >> (32 * index)) & 0xFFFFFFFF for index in range(5)]
    words += [case["cols"] | (case["rows"] << 8), case["refine"], result["events"],
              write_cases.FLAG_H | write_cases.FLAG_WALK, result["edges"] or 0]
    words += [value & 0xFFFFFFFF for value in result["h"]]
    words += (result["rows"] + [0] * write_cases.ROW_WORDS)[:write_cases.ROW_WORDS]
    beats = write_cases.pixel_beats(picture["image"])
    words += [write_cases.checksum(beats), write_cases.MARKER]
    assert len(words) == CASE_WORDS

    header = f"// Generated by {COMMAND}; do not edit\n"
    with open(os.path.join(directory, case["name"] + ".hex"), "w") as handle:
        handle.write(header)
        handle.writelines(f"{beat:016x}\n" for beat in beats)
    with open(os.path.join(directory, case["name"] + ".txt"), "w") as handle:
        handle.write(header)
        handle.write(f"// {case['about']}\n")
        handle.writelines(f"{word:08x}\n" for word in words)
    print(f"lane_rate_cases: {case['name']} written, {case['cols']} x {case['rows']}, "
          f"{time.time() - started:.1f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Case vectors of the lane rate testbench")
    parser.add_argument("--out", default="build/lane_rate/cases")
    parser.add_argument("--workers", type=int, default=SWEEP_WORKERS)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cases = case_table(arguments.workers)

    # List every walk: case, CTRL.PRIO, expected WALK_CYCLES (0 where none is stated) and geometry
    with open(os.path.join(arguments.out, "walks.txt"), "w") as handle:
        handle.write(f"# Generated by {COMMAND}; do not edit\n")
        for case in cases:
            write_case(arguments.out, case)
            for prio in (0, 1):
                handle.write(f"{case['name']} {prio} {case['expected'] or 0} {case['about']}\n")
    print(f"lane_rate_cases: {len(cases)} cases, {2 * len(cases)} walks in {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
