# Walk order sweep

import argparse
import csv
import math
import multiprocessing
import sys
import time

import numpy as np

import interleave

HELD_STAGES = 11
GRANT_TO_WINDOW = 5
WINDOW_ROWS = 4
MAX_MODULES = 32
MIN_MODULES = 10
FIT_MARGIN = 8.0
REGION_CENTER = (127.5, 95.5)
TARGET_RATE = 0.75
WORST_CASE_TIE = 0.01
DENSE_FAILURE = 0.3


# Walk orders

def column_walk(lane, lanes, cols, rows):
    return [(i, j) for j in range(rows) for i in range(lane, cols, lanes)]


def row_walk(lane, lanes, cols, rows):
    return [(i, j) for j in range(lane, rows, lanes) for i in range(cols)]


def mirrored_column_walk(lane, lanes, cols, rows):
    if lane == 0:
        return column_walk(0, lanes, cols, rows)
    return [(i, j) for j in range(rows) for i in range(cols - 1, -1, -2)]


def mirrored_row_walk(lane, lanes, cols, rows):
    if lane == 0:
        return row_walk(0, lanes, cols, rows)
    return [(i, j) for j in range(1, rows, 2) for i in range(cols - 1, -1, -1)]


def half_column_walk(lane, lanes, cols, rows):
    half = cols // 2
    return [(i, j) for j in range(rows) for i in range(lane * half, (lane + 1) * half)]


def split_walk(lane, lanes, cols, rows):
    half = rows // 2
    first = lane * half
    last = rows if lane == lanes - 1 else first + half
    return [(i, j) for j in range(first, last) for i in range(cols)]


class Order:
    def __init__(self, name, walk, lead=0, window=WINDOW_ROWS, comparison=False):
        self.name = name
        self.walk = walk
        self.lead = lead
        self.window = window
        self.comparison = comparison

    def delays(self, lanes):
        return [lane * self.lead for lane in range(lanes)]

    def window_rows(self, rows):
        return self.window(rows) if callable(self.window) else self.window


ORDERS = [
    Order("column", column_walk),
    Order("column-lead1", column_walk, lead=1),
    Order("column-lead3", column_walk, lead=3),
    Order("column-lead8", column_walk, lead=8),
    Order("row", row_walk),
    Order("row-lead3", row_walk, lead=3),
    Order("row-lead8", row_walk, lead=8),
    Order("column-mirror", mirrored_column_walk),
    Order("column-mirror-lead3", mirrored_column_walk, lead=3),
    Order("row-mirror", mirrored_row_walk),
    Order("column-halves", half_column_walk),
    Order("row-window6", row_walk, window=6, comparison=True),
    Order("split", split_walk, window=lambda rows: rows // 2 + 2, comparison=True),
]

RULES = ["fixed", "toggle"]


# Geometry

def similarity_centers(pitch, rotation, offset, modules):
    """Module centers of a square grid centered in the region, shape (modules, modules) indexed [j, i]."""
    angle = math.radians(rotation)
    c = math.cos(angle)
    s = math.sin(angle)
    half = modules / 2.0
    u = np.arange(modules) + 0.5 - half
    uu, vv = np.meshgrid(u, u)
    x = REGION_CENTER[0] + offset[0] + pitch * (c * uu - s * vv)
    y = REGION_CENTER[1] + offset[1] + pitch * (s * uu + c * vv)
    return x, y


def fitted_modules(pitch, rotation):
    """Largest even module count whose rotated square fits the region with margin."""
    angle = math.radians(rotation)
    span = pitch * (abs(math.cos(angle)) + abs(math.sin(angle)))
    fit = int(math.floor((REGION_CENTER[1] * 2.0 - FIT_MARGIN) / span))
    fit = min(fit, MAX_MODULES)
    return fit - fit % 2


def homography_from_corners(corners, cols, rows):
    grid = [(0.0, 0.0), (cols, 0.0), (cols, rows), (0.0, rows)]
    system = []
    target = []
    for (u, v), (x, y) in zip(grid, corners):
        system.append([u, v, 1, 0, 0, 0, -u * x, -v * x])
        target.append(x)
        system.append([0, 0, 0, u, v, 1, -u * y, -v * y])
        target.append(y)
    h = np.linalg.solve(np.array(system, dtype=float), np.array(target, dtype=float))
    return np.append(h, 1.0).reshape(3, 3)


def workload_centers():
    """32 x 32 grid, 4.5 px pitch, 20 degrees, far (top) edge 10 % shorter than the near edge."""
    modules = 32
    pitch = 4.5
    height = modules * pitch
    near = height / 0.95
    far = 0.9 * near
    local = [(-far / 2, -height / 2), (far / 2, -height / 2), (near / 2, height / 2), (-near / 2, height / 2)]
    angle = math.radians(20.0)
    c = math.cos(angle)
    s = math.sin(angle)
    corners = [(REGION_CENTER[0] + c * x - s * y, REGION_CENTER[1] + s * x + c * y) for x, y in local]
    h = homography_from_corners(corners, modules, modules)
    u = np.arange(modules) + 0.5
    uu, vv = np.meshgrid(u, u)
    w = h[2, 0] * uu + h[2, 1] * vv + 1.0
    x = (h[0, 0] * uu + h[0, 1] * vv + h[0, 2]) / w
    y = (h[1, 0] * uu + h[1, 1] * vv + h[1, 2]) / w
    return x, y, corners


PHASES = [(2.25 * q - 3.375, 1.25 * q - 1.875) for q in range(4)]


def sweep_pitches():
    coarse = np.arange(3.0, 24.0 + 1e-9, 0.5)
    near_r1 = np.arange(8.5, 9.5 + 1e-9, 0.05)
    near_r2 = np.arange(11.5, 12.5 + 1e-9, 0.1)
    pitches = np.concatenate([coarse, near_r1, near_r2, [math.sqrt(80.0)]])
    return np.unique(np.round(pitches, 4))


def sweep_rotations():
    rotations = np.concatenate([np.arange(0.0, 90.0 + 1e-9, 1.0), np.arange(25.0, 28.0, 0.25), [26.565]])
    return np.unique(np.round(rotations, 4))


class Geometry:
    def __init__(self, label, pitch, rotation, phase, x, y):
        self.label = label
        self.pitch = pitch
        self.rotation = rotation
        self.phase = phase
        self.rows, self.cols = x.shape
        x_c = np.floor(x * 256.0).astype(np.int64)
        y_c = np.floor(y * 256.0).astype(np.int64)
        self.x0, self.y0 = interleave.fetch_base(x_c, y_c)


def sweep_geometries(pitches, rotations):
    geometries = []
    skipped = 0
    for pitch in pitches:
        for rotation in rotations:
            modules = fitted_modules(pitch, rotation)
            if modules < MIN_MODULES:
                skipped += len(PHASES)
                continue
            for phase, offset in enumerate(PHASES):
                x, y = similarity_centers(pitch, rotation, offset, modules)
                geometries.append(Geometry("sweep", pitch, rotation, phase, x, y))
    return geometries, skipped


def named_geometries():
    named = []
    x, y, _ = workload_centers()
    named.append(Geometry("workload", 4.5, 20.0, -1, x, y))

    # Shift the workload to see how much its figure rests on its position
    for phase, offset in enumerate(PHASES):
        named.append(Geometry("workload shifted by the sweep phases", 4.5, 20.0, phase,
                              x + offset[0], y + offset[1]))
    cases = [
        ("R1 diagonal 8.94 px 26.6 deg", math.sqrt(80.0), 26.565, None),
        ("R1 upright 16 px", 16.0, 0.0, None),
        ("R2 12 x 12 at 12 px 90 deg", 12.0, 90.0, 12),
    ]
    for label, pitch, rotation, modules in cases:
        modules = modules or fitted_modules(pitch, rotation)
        for phase, offset in enumerate([(0.0, 0.0)] + PHASES):
            x, y = similarity_centers(pitch, rotation, offset, modules)
            named.append(Geometry(label, pitch, rotation, phase - 1, x, y))
    return named


# Walk tables

def walk_tables(geometries, order, lanes):
    """Per lane fetch slots and grid rows of every walk step, padded to the longest walk."""
    walks = {}
    for geometry in geometries:
        key = (geometry.cols, geometry.rows)
        if key not in walks:
            walks[key] = [order.walk(lane, lanes, geometry.cols, geometry.rows) for lane in range(lanes)]
    steps = max(len(walk) for lane_walks in walks.values() for walk in lane_walks)
    count = len(geometries)
    banks = np.zeros((count, lanes, steps, 4), dtype=np.int8)
    addresses = np.zeros((count, lanes, steps, 4), dtype=np.int16)
    rows = np.zeros((count, lanes, steps), dtype=np.int16)
    lengths = np.zeros((count, lanes), dtype=np.int32)
    for g, geometry in enumerate(geometries):
        for lane, walk in enumerate(walks[(geometry.cols, geometry.rows)]):
            i = np.array([m[0] for m in walk])
            j = np.array([m[1] for m in walk])
            slot_banks, slot_addresses = interleave.fetch_slots(geometry.x0[j, i], geometry.y0[j, i])
            banks[g, lane, :len(walk)] = slot_banks
            addresses[g, lane, :len(walk)] = slot_addresses
            rows[g, lane, :len(walk)] = j
            lengths[g, lane] = len(walk)
    return banks, addresses, rows, lengths


# Cycle model

def simulate(geometries, order, rule, lanes=2):
    banks, addresses, walk_rows, lengths = walk_tables(geometries, order, lanes)
    count = len(geometries)
    index = np.arange(count)
    cols = np.array([g.cols for g in geometries])
    grid_rows = np.array([g.rows for g in geometries])
    window = np.array([order.window_rows(g.rows) for g in geometries])
    delays = order.delays(lanes)

    ring = np.full((count, lanes, HELD_STAGES), -1, dtype=np.int32)
    advances = np.zeros((count, lanes), dtype=np.int64)
    position = np.zeros((count, lanes), dtype=np.int32)
    last_issue = np.full((count, lanes), -1, dtype=np.int64)
    row_bits = np.zeros((count, MAX_MODULES + 1), dtype=np.int32)
    row_arrival = np.zeros((count, MAX_MODULES + 1), dtype=np.int64)
    oldest = np.zeros(count, dtype=np.int32)
    priority = np.zeros(count, dtype=np.int8)
    conflicts = np.zeros(count, dtype=np.int32)
    waits = np.zeros(count, dtype=np.int32)

    cycle = 0
    limit = 4 * HELD_STAGES + 8 * int(lengths.max()) + max(delays)
    while (position < lengths).any():
        if cycle > limit:
            raise RuntimeError(f"walk did not finish in {limit} cycles ({order.name}, {rule})")

        # Read the stage 10 requests
        head = ring[index[:, None], np.arange(lanes)[None, :], advances % HELD_STAGES]
        valid = head >= 0
        safe = np.maximum(head, 0)
        request = np.zeros((count, lanes, interleave.BANKS), dtype=np.int32)
        for lane in range(lanes):
            lane_banks = banks[index, lane, safe[:, lane]].astype(np.int64)
            lane_addresses = addresses[index, lane, safe[:, lane]].astype(np.int32) + 1
            lane_addresses = np.where(valid[:, lane, None], lane_addresses, 0)
            for slot in range(4):
                request[index, lane, lane_banks[:, slot]] = lane_addresses[:, slot]

        # Grant in priority order
        granted = np.zeros((count, lanes), dtype=bool)
        if lanes == 2:
            clash = ((request[:, 0] > 0) & (request[:, 1] > 0) & (request[:, 0] != request[:, 1])).any(axis=1)
            conflict = valid[:, 0] & valid[:, 1] & clash
            granted[:, 0] = valid[:, 0] & ~(conflict & (priority == 1))
            granted[:, 1] = valid[:, 1] & ~(conflict & (priority == 0))
            if rule == "toggle":
                priority ^= conflict.astype(np.int8)
        else:
            occupied = np.zeros((count, interleave.BANKS), dtype=np.int32)
            conflict = np.zeros(count, dtype=bool)
            for lane in range(lanes):
                mine = request[:, lane]
                clash = ((occupied > 0) & (mine > 0) & (occupied != mine)).any(axis=1)
                granted[:, lane] = valid[:, lane] & ~clash
                conflict |= valid[:, lane] & clash
                occupied = np.where(granted[:, lane, None] & (mine > 0), mine, occupied)
        stalled = valid & ~granted
        conflicts += conflict

        # Record window arrivals
        for lane in range(lanes):
            hit = np.nonzero(granted[:, lane])[0]
            row = walk_rows[hit, lane, head[hit, lane]]
            row_bits[hit, row] += 1
            row_arrival[hit, row] = cycle + GRANT_TO_WINDOW

        # Issue into stage 0
        row_limit = oldest + window
        for lane in range(lanes):
            moving = ~stalled[:, lane]
            step = position[:, lane]
            pending = (step < lengths[:, lane]) & (cycle >= delays[lane])
            next_row = walk_rows[index, lane, np.minimum(step, walk_rows.shape[2] - 1)]
            issue = moving & pending & (next_row < row_limit)
            waits += moving & pending & ~issue
            slot = advances[:, lane] % HELD_STAGES
            ring[index, lane, slot] = np.where(moving, np.where(issue, step, -1), ring[index, lane, slot])
            advances[:, lane] += moving
            position[:, lane] += issue
            last_issue[:, lane] = np.where(issue, cycle, last_issue[:, lane])

        # Send the oldest complete row
        head_row = np.minimum(oldest, MAX_MODULES)
        complete = (oldest < grid_rows) & (row_bits[index, head_row] == cols) & (row_arrival[index, head_row] < cycle)
        oldest += complete
        cycle += 1

    spans = last_issue + 1
    lane_rates = lengths / spans
    return lane_rates.min(axis=1), conflicts, waits, lane_rates


# Runs

def run_task(task):
    geometries, order_index, rule, lanes = task
    return simulate(geometries, ORDERS[order_index], rule, lanes)


def chunked(items, size):
    return [items[start:start + size] for start in range(0, len(items), size)]


def either_rule(results, name):
    return np.minimum(results[(name, "fixed")], results[(name, "toggle")])


def summarize(rates):
    below = rates < TARGET_RATE
    return rates.min(), np.percentile(rates, 1), below.mean()


def report_named(named, results):
    print("named geometries (minimum over phases)")
    labels = list(dict.fromkeys(g.label for g in named))
    for label in labels:
        picks = np.array([g.label == label for g in named])
        geometry = named[int(np.argmax(picks))]
        print(f"  {label}: {geometry.cols} x {geometry.rows}")
        for order in ORDERS:
            line = []
            for rule in RULES:
                rates = results[(order.name, rule)][picks]
                line.append(f"{rule} {rates.min():.3f}")
            print(f"    {order.name:22s} " + "  ".join(line))


def three_lane_case():
    x, y = similarity_centers(12.0, 0.0, (0.0, 0.0), 14)
    cases = [Geometry("R5 14 x 14 at 12 px, three lanes", 12.0, 0.0, -1, x, y)]
    for phase, offset in enumerate(PHASES):
        x, y = similarity_centers(12.0, 0.0, offset, 14)
        cases.append(Geometry("R5 14 x 14 at 12 px, three lanes", 12.0, 0.0, phase, x, y))
    for name in ["column", "row"]:
        order = next(o for o in ORDERS if o.name == name)
        rates, _, _, lane_rates = simulate(cases, order, "fixed", lanes=3)
        print(f"three lanes, 14 x 14 at 12 px upright, {name}: slower lane "
              + " ".join(f"{r:.3f}" for r in rates) + ", lanes of the first "
              + " ".join(f"{r:.3f}" for r in lane_rates[0]))


def main():
    parser = argparse.ArgumentParser(description="Cycle model sweep of the lane walk orders")
    parser.add_argument("--quick", action="store_true", help="workload and named geometries only")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--csv", default="runs/walk_order_sweep.csv")
    args = parser.parse_args()
    started = time.time()

    # Check the interleave
    double_reads = interleave.double_read_bases()
    if double_reads:
        print(f"FAIL interleave: {len(double_reads)} fetch bases read one bank twice, first {double_reads[0]}")
        return 1
    print("interleave: no 2 x 2 fetch reads one bank twice")

    # Run the named geometries
    named = named_geometries()
    x, y, corners = workload_centers()
    print("workload corners " + " ".join(f"({cx:.1f}, {cy:.1f})" for cx, cy in corners))
    if x.min() < 0 or y.min() < 0 or x.max() > 255 or y.max() > 191:
        print("FAIL workload geometry leaves the region")
        return 1
    named_results = {}
    workload_counts = {}
    for order_index, order in enumerate(ORDERS):
        for rule in RULES:
            rates, conflicts, waits, _ = simulate(named, order, rule)
            named_results[(order.name, rule)] = rates
            workload_counts[(order.name, rule)] = (conflicts[0], waits[0])
    print("workload lane rate (conflict cycles, window waits)")
    for order in ORDERS:
        print(f"  {order.name:22s} " + "  ".join(
            f"{rule} {named_results[(order.name, rule)][0]:.3f} ({workload_counts[(order.name, rule)][0]}, "
            f"{workload_counts[(order.name, rule)][1]})" for rule in RULES))
    report_named(named[1:], {key: value[1:] for key, value in named_results.items()})
    three_lane_case()
    if args.quick:
        print(f"quick run done in {time.time() - started:.1f} s")
        return 0

    # Build the sweep
    pitches = sweep_pitches()
    rotations = sweep_rotations()
    geometries, skipped = sweep_geometries(pitches, rotations)
    print(f"sweep: {len(pitches)} pitches x {len(rotations)} rotations x {len(PHASES)} phases, "
          f"{len(geometries)} geometries, {skipped} left out (fewer than {MIN_MODULES} modules fit)")

    # Run every order and rule
    chunks = chunked(geometries, 1000)
    tasks = [(chunk, order_index, rule, 2) for order_index in range(len(ORDERS)) for rule in RULES for chunk in chunks]
    results = {}
    with multiprocessing.Pool(args.workers) as pool:
        for done, outcome in enumerate(pool.imap(run_task, tasks), start=1):
            _, order_index, rule, _ = tasks[done - 1]
            key = (ORDERS[order_index].name, rule)
            results.setdefault(key, []).append(outcome[0])
            if done % len(chunks) == 0:
                rates = np.concatenate(results[key])
                worst, first_percentile, below = summarize(rates)
                print(f"  [{done}/{len(tasks)}] {key[0]:22s} {rule:6s} worst {worst:.3f} "
                      f"p1 {first_percentile:.3f} below {100 * below:.1f} %  ({time.time() - started:.0f} s)",
                      flush=True)
    results = {key: np.concatenate(value) for key, value in results.items()}

    # Write the table
    write_csv(args.csv, geometries, results)
    print(f"wrote {args.csv}")
    print_summary(geometries, results, named_results, pitches, rotations)
    print(f"sweep done in {time.time() - started:.0f} s")
    return 0


def write_csv(path, geometries, results):
    keys = [(order.name, rule) for order in ORDERS for rule in RULES]
    groups = {}
    for g, geometry in enumerate(geometries):
        groups.setdefault((geometry.pitch, geometry.rotation), []).append(g)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pitch_px", "rotation_deg", "modules"] + [f"{name}/{rule}" for name, rule in keys])
        for (pitch, rotation), members in sorted(groups.items()):
            worst = [f"{results[key][members].min():.3f}" for key in keys]
            writer.writerow([f"{pitch:g}", f"{rotation:g}", geometries[members[0]].cols] + worst)


def failing_regions(geometries, failing, pitches, rotations):
    """Group the failing (pitch, rotation) cells into connected regions, reported by bounding box."""
    pitch_index = {pitch: k for k, pitch in enumerate(pitches)}
    rotation_index = {rotation: k for k, rotation in enumerate(rotations)}
    swept = {}
    bad = set()
    for g, geometry in enumerate(geometries):
        cell = (pitch_index[geometry.pitch], rotation_index[geometry.rotation])
        swept[cell] = geometry.cols
        if failing[g]:
            bad.add(cell)

    # Flood fill over neighboring cells
    regions = []
    seen = set()
    for cell in sorted(bad):
        if cell in seen:
            continue
        stack = [cell]
        members = []
        seen.add(cell)
        while stack:
            p, r = stack.pop()
            members.append((p, r))
            for neighbor in ((p + 1, r), (p - 1, r), (p, r + 1), (p, r - 1)):
                if neighbor in bad and neighbor not in seen:
                    seen.add(neighbor)
                    stack.append(neighbor)
        p_low = min(p for p, _ in members)
        p_high = max(p for p, _ in members)
        r_low = min(r for _, r in members)
        r_high = max(r for _, r in members)
        box = [c for c in swept if p_low <= c[0] <= p_high and r_low <= c[1] <= r_high]
        regions.append((pitches[p_low], pitches[p_high], rotations[r_low], rotations[r_high],
                        len(members), len(box), sorted({swept[c] for c in members})))
    return regions


def excess_cycles(geometries, rates):
    """Walk cycles beyond the 0.75 budget, per geometry."""
    modules = np.array([g.cols * g.rows / 2 for g in geometries])
    return np.maximum(0.0, modules / rates - modules / TARGET_RATE)


def module_band(geometries, low, high):
    return np.array([low <= g.cols <= high for g in geometries])


def print_summary(geometries, results, named_results, pitches, rotations):
    print("order, rule: worst, 1st percentile, fraction below 0.75, workload")
    for order in ORDERS:
        for rule in RULES:
            worst, first_percentile, below = summarize(results[(order.name, rule)])
            print(f"  {order.name:22s} {rule:6s} {worst:.4f} {first_percentile:.3f} {100 * below:5.1f} % "
                  f"{named_results[(order.name, rule)][0]:.3f}")

    bands = [(10, 14), (16, 18), (20, 32)]
    print("either rule: worst, worst geometry, fraction below 0.75 (all, 10-14, 16-18, 20-32 modules), "
          "mean cycles over budget")
    for order in ORDERS:
        rates = either_rule(results, order.name)
        worst, _, below = summarize(rates)
        g = geometries[int(np.argmin(rates))]
        split = [100 * (rates[module_band(geometries, a, b)] < TARGET_RATE).mean() for a, b in bands]
        excess = excess_cycles(geometries, rates).mean()
        print(f"  {order.name:22s} {worst:.4f} ({g.pitch:g} px {g.rotation:g} deg phase {g.phase} {g.cols} x {g.rows}) "
              f"{100 * below:5.1f} % " + " ".join(f"{value:5.1f} %" for value in split) + f" {excess:6.1f}")

    # Choose the order
    candidates = [o for o in ORDERS if not o.comparison]
    top = max(either_rule(results, o.name).min() for o in candidates)
    tied = [o for o in candidates if either_rule(results, o.name).min() >= top - WORST_CASE_TIE]
    best = min(tied, key=lambda o: excess_cycles(geometries, either_rule(results, o.name)).mean())
    print(f"worst case within {WORST_CASE_TIE} of the best: " + ", ".join(o.name for o in tied))
    print(f"chosen (fewest cycles over budget among them): {best.name}")

    # List the failing geometries of the chosen order
    rates = either_rule(results, best.name)
    failing = rates < TARGET_RATE
    print(f"{best.name}: {int(failing.sum())} of {len(geometries)} geometries below {TARGET_RATE} under either rule")
    for modules in sorted({g.cols for g in geometries}):
        members = np.array([g.cols == modules for g in geometries])
        if not failing[members].any():
            continue
        pitches_here = [g.pitch for g, m in zip(geometries, members) if m]
        print(f"  {modules} x {modules}: {100 * failing[members].mean():.1f} % of its geometries "
              f"(pitch {min(pitches_here):g}-{max(pitches_here):g} px), worst {rates[members].min():.3f}")
        if failing[members].mean() > DENSE_FAILURE:
            continue
        subset = [g for g, m in zip(geometries, members) if m]
        for p_low, p_high, r_low, r_high, count, box, _ in failing_regions(subset, failing[members], pitches, rotations):
            print(f"    pitch {p_low:g}-{p_high:g} px at {r_low:g}-{r_high:g} deg ({count} of {box} cells)")


if __name__ == "__main__":
    sys.exit(main())
