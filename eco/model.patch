--- /dev/null
+++ b/model/arbiter.py
@@ -0,0 +1,191 @@
+# Lane issue and bank arbiter
+
+import numpy as np
+
+import edge
+import job
+import lane
+import loader
+import solver
+
+# Cycles from a walker advance to the request at the stage 9 registers, and from a grant to the window
+REQUEST_DELAY = 10
+GRANT_TO_WINDOW = 5
+WINDOW_ROWS = 4
+
+# Setup cycles from the walker start to its first advance: clear, two terms, one repeat for the grid
+GRID_SETUP = 4
+TIMING_SETUP = 3
+
+RULES = ("fixed", "alternating")
+
+
+class Request:
+    def __init__(self, slots, row=None, outside=False):
+        self.slots = slots
+        self.row = row
+        self.outside = outside
+
+
+def requests(h, points, walk):
+    result = []
+    for m, n, row in points:
+        x_c, y_c = lane.map_point(h, m, n)
+        slots = [(bank, addr) for _, bank, addr in lane.fetch_banks(x_c, y_c)]
+        result.append(Request(slots, row, walk and lane.outside_of(x_c, y_c)))
+    return result
+
+
+def clash(first, second):
+    return any(bank == other_bank and addr != other_addr
+               for bank, addr in first.slots for other_bank, other_addr in second.slots)
+
+
+class Window:
+    """Reorder window of the output packer with the sink always ready."""
+
+    def __init__(self, cols, rows):
+        self.cols = cols
+        self.rows = rows
+        self.head = 0
+        self.counts = [0] * WINDOW_ROWS
+        self.valid = False
+        self.last = False
+        self.limit = WINDOW_ROWS
+        self.done = False
+
+    def step(self, arrivals):
+        merged = self.counts + [0]
+        for row in arrivals:
+            merged[row - self.head] += 1
+        accept = self.valid
+        if accept and self.last:
+            self.done = True
+        if accept:
+            self.counts = merged[1:]
+            self.valid = not self.last and merged[1] == self.cols
+            self.last = self.valid and self.head + 1 == self.rows - 1
+            self.head += 1
+        else:
+            self.counts = merged[:WINDOW_ROWS]
+            self.valid = merged[0] == self.cols
+            self.last = self.valid and self.head == self.rows - 1
+        self.limit = self.head + WINDOW_ROWS
+        return accept
+
+
+def simulate(sequences, setups, rule, leader, toggle, window=None):
+    """Run two lanes from their walker start to the last grant.
+
+    Returns the conflict cycles, the first and last advance cycles, the toggle at the end,
+    the cycles of the accepted beats, and for each lane the cycles in which it flags an
+    outside center, with the center in its stage 8 registers.
+    """
+    lanes = len(sequences)
+    pipes = [[None] * REQUEST_DELAY for _ in range(lanes)]
+    position = [0] * lanes
+    arrivals = {}
+    conflicts = 0
+    first_advance = None
+    last_advance = None
+    beats = []
+    outside_cycles = [[] for _ in range(lanes)]
+    cycle = 0
+    limit = 100 * (sum(len(sequence) for sequence in sequences) + 100)
+    while True:
+        pending = any(position[index] < len(sequences[index]) for index in range(lanes))
+        in_flight = any(item is not None for pipe in pipes for item in pipe)
+        if not pending and not in_flight and (window is None or window.done):
+            break
+        if cycle > limit:
+            raise RuntimeError("walk did not finish")
+
+        # Check the stage 9 requests
+        heads = [pipe[-1] for pipe in pipes]
+        conflict = lanes == 2 and heads[0] is not None and heads[1] is not None and clash(heads[0], heads[1])
+        winner = leader ^ toggle if rule == "alternating" else leader
+        stall = [conflict and index != winner for index in range(lanes)]
+        conflicts += conflict
+        if rule == "alternating":
+            toggle ^= int(conflict)
+
+        # Send granted modules toward the window
+        for index in range(lanes):
+            if heads[index] is not None and not stall[index] and heads[index].row is not None:
+                arrivals.setdefault(cycle + GRANT_TO_WINDOW, []).append(heads[index].row)
+            if pipes[index][-2] is not None and pipes[index][-2].outside:
+                outside_cycles[index].append(cycle)
+
+        # Advance the walkers that are not held
+        for index in range(lanes):
+            if stall[index]:
+                continue
+            sequence = sequences[index]
+            item = None
+            if cycle >= setups[index] and position[index] < len(sequence):
+                candidate = sequence[position[index]]
+                if candidate.row is None or window is None or candidate.row < window.limit:
+                    item = candidate
+                    position[index] += 1
+                    first_advance = cycle if first_advance is None else first_advance
+                    last_advance = cycle
+            pipes[index] = [item] + pipes[index][:-1]
+
+        # Pack the rows
+        if window is not None and window.step(arrivals.pop(cycle, [])):
+            beats.append(cycle)
+        cycle += 1
+    return dict(conflicts=conflicts, first=first_advance, last=last_advance, toggle=toggle, beats=beats,
+                outside=outside_cycles)
+
+
+def walk_requests(h, cols, rows, lanes=2):
+    sequences = []
+    for index in range(lanes):
+        points = [(m, n, row) for _, row, m, n in lane.walk_points(cols, rows, index, lanes)]
+        sequences.append(requests(h, points, True))
+    return sequences
+
+
+def timing_requests(h, cols, rows, lanes=2):
+    sequences = []
+    setups = []
+    for index in range(lanes):
+        points = []
+        for axis in lane.timing_axes(index, lanes):
+            points += [(m, n, None) for _, m, n in lane.timing_points(cols, rows, axis)]
+        sequences.append(requests(h, points, False))
+        setups.append(TIMING_SETUP + (cols - 1 if index == 1 else 0))
+    return sequences, setups
+
+
+def homographies(image, corner_word, cols, rows, refine):
+    """Homography that each refinement round samples with, then the one the walk uses."""
+    image = job.stored_image(np.asarray(image, dtype=np.uint8))
+    tiles = loader.tile_records(loader.tiles(image.tolist()))
+    coordinates = solver.corner_coordinates(corner_word)
+    h, _ = solver.solve_round(coordinates, None, cols, rows)
+    used = []
+    for _ in range(refine):
+        used.append(h)
+        samples = job.timing_samples(h, cols, rows, image, tiles)
+        fitted, flags = solver.solve_round(coordinates, edge.find_edges(samples, cols, rows), cols, rows)
+        if "pivot" not in flags:
+            h = fitted
+    return used, h
+
+
+def run_job(image, corner_word, cols, rows, refine, rule, leader, toggle=0):
+    """Conflicts and walk figures of one job that starts with the given toggle."""
+    rounds, h = homographies(image, corner_word, cols, rows, refine)
+    total = 0
+    for round_h in rounds:
+        sequences, setups = timing_requests(round_h, cols, rows)
+        outcome = simulate(sequences, setups, rule, leader, toggle)
+        total += outcome["conflicts"]
+        toggle = outcome["toggle"]
+    outcome = simulate(walk_requests(h, cols, rows), [GRID_SETUP] * 2, rule, leader, toggle, Window(cols, rows))
+    outcome["walk_cycles"] = outcome["last"] - outcome["first"] + 1
+    outcome["job_conflicts"] = total + outcome["conflicts"]
+    outcome["lane_rate"] = ((cols * rows + 1) // 2) / outcome["walk_cycles"]
+    return outcome
--- a/model/sweep.py
+++ b/model/sweep.py
@@ -347,7 +347,7 @@
 
 
 def either_rule(results, name):
-    return np.minimum(results[(name, "fixed")], results[(name, "toggle")])
+    return np.min([results[(name, rule)] for rule in RULES], axis=0)
 
 
 def summarize(rates):
@@ -376,8 +376,8 @@
     for phase, offset in enumerate(PHASES):
         x, y = similarity_centers(12.0, 0.0, offset, 14)
         cases.append(Geometry("R5 14 x 14 at 12 px, three lanes", 12.0, 0.0, phase, x, y))
-    for name in ["column", "row"]:
-        order = next(o for o in ORDERS if o.name == name)
+    for order in [o for o in ORDERS if o.name in ("column", "row")]:
+        name = order.name
         rates, _, _, lane_rates = simulate(cases, order, "fixed", lanes=3)
         print(f"three lanes, 14 x 14 at 12 px upright, {name}: slower lane "
               + " ".join(f"{r:.3f}" for r in rates) + ", lanes of the first "
@@ -389,9 +389,17 @@
     parser.add_argument("--quick", action="store_true", help="workload and named geometries only")
     parser.add_argument("--workers", type=int, default=4)
     parser.add_argument("--csv", default="runs/walk_order_sweep.csv")
+    parser.add_argument("--orders", nargs="+", help="orders to run, all by default")
+    parser.add_argument("--rules", nargs="+", choices=RULES, default=list(RULES))
     args = parser.parse_args()
     started = time.time()
 
+    # Keep the orders and rules asked for
+    # The worker processes are forked from here, so they see the same lists.
+    if args.orders:
+        ORDERS[:] = [order for order in ORDERS if order.name in args.orders]
+    RULES[:] = args.rules
+
     # Check the interleave
     double_reads = interleave.double_read_bases()
     if double_reads:
--- a/model/write_cases.py
+++ b/model/write_cases.py
@@ -10,6 +10,7 @@
 
 import numpy as np
 
+import arbiter
 import edge
 import job
 import loader
@@ -17,6 +18,7 @@
 import solver
 
 COMMAND = "python3 model/write_cases.py"
+COMMAND_B = "make cases-b"
 MARKER = 0x5447CA5E
 FLAG_H = 1 << 0
 FLAG_EDGES = 1 << 1
@@ -84,6 +86,9 @@
                       about="12 columns by 20 rows at 6 px, rotated 8 degrees"))
     cases.append(dict(name="tiny", cols=8, rows=8, pitch=12.0, angle=10.0, keystone=0.0, seed=11, refine=0,
                       about="8 x 8 grid at 12 px, rotated 10 degrees, no refinement"))
+    cases.append(dict(name="outside_corner", cols=20, rows=20, pitch=7.0, angle=4.0, keystone=0.0,
+                      center=(127.5, 122.0), seed=14, refine=2, revision="b",
+                      about="20 x 20 grid at 7 px, rotated 4 degrees, its last two modules past the bottom edge"))
     return cases
 
 
@@ -170,17 +175,26 @@
         assert all(sides.values()), sides
         notes.append(f"{len(outside)} centers outside the region, {len(clamped_x)} with x in [255, 256), "
                      f"{len(clamped_y)} with y in [191, 192)")
+    if name == "outside_corner":
+        outside = [(center[0], center[1]) for center in result["centers"] if center[4]]
+        assert outside == [(case["cols"] - 2, case["rows"] - 1), (case["cols"] - 1, case["rows"] - 1)], outside
+        notes.append("the last two modules of lane 1 lie outside the region")
     return notes
 
 
-def write_case(directory, case):
-    started = time.time()
+def case_inputs(case):
     picture = build_scene(case)
     corner_word = picture["corner_word"]
     if "corner_error" in case:
         corner_word = perturbed(corner_word, *case["corner_error"])
     if "corner_change" in case:
         corner_word = case["corner_change"](corner_word)
+    return picture, corner_word
+
+
+def write_case(directory, case, command=COMMAND):
+    started = time.time()
+    picture, corner_word = case_inputs(case)
     result = job.run(picture["image"], corner_word, case["cols"], case["rows"], case["refine"])
     notes = check_case(case, result, picture["image"], corner_word)
 
@@ -197,7 +211,7 @@
     words += [checksum(beats), MARKER]
 
     # Write the pixel beats and the expectations
-    header = f"// Generated by {COMMAND}; do not edit\n"
+    header = f"// Generated by {command}; do not edit\n"
     with open(os.path.join(directory, case["name"] + ".hex"), "w") as handle:
         handle.write(header)
         handle.write(f"// {case['about']}: 6144 beats of 8 pixels, pixel 0 in bits 7:0\n")
@@ -223,15 +237,64 @@
           f"{time.time() - started:.1f} s", flush=True)
 
 
+# Revision B expectations: outside centers by lane, and the walk under alternating priority
+# The toggle runs on from job to job, so each outcome is given for both lanes winning the first conflict.
+def write_revision_b(directory, case):
+    started = time.time()
+    picture, corner_word = case_inputs(case)
+    result = job.run(picture["image"], corner_word, case["cols"], case["rows"], case["refine"])
+    outside = [center for center in result["centers"] if center[4]]
+    lanes = 0
+    for center in outside:
+        lanes |= 1 << (center[1] % 2)
+    words = [lanes, len(outside)]
+    comments = []
+    for leader in (0, 1):
+        if not result["walk"]:
+            words += [0, 0, 0, 0]
+            continue
+        fixed = arbiter.run_job(picture["image"], corner_word, case["cols"], case["rows"], case["refine"], "fixed", leader)
+        comments.append(f"fixed priority, PRIO {leader}: CONFLICTS {fixed['conflicts']}, "
+                        f"WALK_CYCLES {fixed['walk_cycles']}")
+        walk = arbiter.run_job(picture["image"], corner_word, case["cols"], case["rows"], case["refine"],
+                               "alternating", leader)
+        last_outside = max([cycle for cycles in walk["outside"] for cycle in cycles], default=walk["beats"][0])
+        words += [walk["conflicts"], walk["walk_cycles"], walk["job_conflicts"], last_outside - walk["beats"][0]]
+        comments.append(f"alternating priority, first conflict to lane {leader}: lane rate {walk['lane_rate']:.4f}")
+    words.append(MARKER)
+
+    labels = ["lanes with an outside center", "outside centers"]
+    for leader in (0, 1):
+        labels += [f"first conflict to lane {leader}: CONFLICTS", "WALK_CYCLES", "conflicts of the whole job",
+                   "cycle of the last outside flag, counted from the first beat"]
+    labels.append("end marker")
+    with open(os.path.join(directory, case["name"] + "_b.txt"), "w") as handle:
+        handle.write(f"// Generated by {COMMAND_B}; do not edit\n")
+        handle.write(f"// Revision B expectations of {case['name']}\n")
+        for comment in comments:
+            handle.write(f"// {comment}\n")
+        for label, word in zip(labels, words):
+            handle.write(f"{word & 0xFFFFFFFF:08x} // {label}\n")
+    print(f"write_cases: {case['name']}_b written, {len(outside)} centers outside, {time.time() - started:.1f} s",
+          flush=True)
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--revision", choices=["a", "b"], default="a")
     parser.add_argument("names", nargs="*")
     arguments = parser.parse_args()
     os.makedirs(arguments.out, exist_ok=True)
     for case in case_table():
-        if not arguments.names or case["name"] in arguments.names:
+        if arguments.names and case["name"] not in arguments.names:
+            continue
+        if arguments.revision == "a" and case.get("revision") != "b":
             write_case(arguments.out, case)
+        if arguments.revision == "b":
+            if case.get("revision") == "b":
+                write_case(arguments.out, case, COMMAND_B)
+            write_revision_b(arguments.out, case)
 
 
 if __name__ == "__main__":
