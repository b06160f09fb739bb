# Trammel-GFS

Trammel-GFS is the perspective grid fitter and module sampler of a matrix-code
reader. It takes a located symbol's four corners and its 256 x 192 pixel region of
interest, fits a homography from the corners, refines it by least squares on the
timing-pattern edges, samples every module center with two lanes and sends the module
bits to the decoder over AXI4-Stream. It is one flat block in IHP SG13G2 with 16 SRAM
macros, clocked at 117.5 MHz.

<img src="doc/images/placement.png" width="420" alt="Placed Trammel-GFS"> <img src="doc/images/routed.png" width="420" alt="Routed Trammel-GFS">

The left picture shows the placed design, every cell coloured by its unit: solver blue,
edge finder cyan, output packer magenta, loader purple, crossbar red, lanes orange
and yellow, the banks' own cells green, spare cells white, macros grey-blue. Twelve
pixel banks stand in two columns west of center, facing each other across three
channels, with the loader in the strip west of them, a routing gap between the
columns, the crossbar in the column east of them, and the lanes, tile copies and
solver memories further east. The strips north and south of the bank array are kept
free of cells for routing. It is drawn by `make picture` (flow/picture.tcl and
scripts/draw_placement.py) and comes from run X1, the placement of the current RTL, which run X2 repeats (run record *Closure runs X1 and X2 from clean checkouts*). The right picture is run X1's final GDS of revision A, which differs from run X2's only in the ECO rounds' changes: the top cell's Metal2 (blue), Metal3 (red), Metal4 (green),
Metal5 (orange) and TopMetal1 (grey), with the cells and SRAMs as outlines, drawn by
`make routed-picture` (scripts/draw_routed.py). Over the bank array only Metal5 runs,
since the SRAMs close Metal2 to Metal4.

## Status

RTL freeze is declared: the RTL of commit 5fae8f3 is frozen, with the outline fixed at
2,835.36 x 1,890.00 um (commit fb6ddab; specification, Floorplan), and the outline is now a
locked goal on the die area. After the freeze the RTL changed for timing (commit
e195056, run record *Path shortening at placement*) and so that Icarus Verilog compiles
it for the four-state start check (commit 54ef485, selects indexed as flat vectors), with
every unit's port behaviour kept cycle for cycle. Commit fb20420 and the commit of the
flat-tile rule below then mend defects that tests through the ports found, each with a
bench test that fails before it (run records *Bench tests of the flat tiles, the lite
reset and WALK_CYCLES* and *Flat tiles judged against the noise floor*):

- The loader judges a 16 x 16 tile flat when its range lies below twice the noise floor
  of the tile rows above it plus 8, and writes a flat tile the record of its widest
  neighbour (specification, *Sample, threshold and outside flag*). A clean symbol whose
  quiet zone lies in the region therefore reads as drawn at any module size, also with
  uniform noise of up to 20 levels on the bench cases, a tile that holds both colours of
  a low-contrast symbol keeps its own midpoint, and a quiet-zone tile gives no false
  timing edge. The specification lists the inputs that the rule does not cover. A region
  is now complete 23 `clk` edges after its last beat.
- `CTRL`, `GRID` and `REFINE` reach the core through two `clk` flip-flops, and the pixel
  and corner readies are low from the `lite_rst_n` request on, so a write that the lite
  reset drops never reaches the core (interface, *Resets*). START and ENABLE reach the
  loader two `clk` cycles later than before.
- `WALK_CYCLES` saturates at 65,535.

From here an RTL change needs a reason from a report, a review or a failing test, named
in its commit.

**The design is not signed off:** the lane rate, the starting utilization and the spare cells' share miss their
targets, and each stands in signoff/pending with its figure and cause (Open items). Run X2 is `make signoff` of commit 879a88a in a clean clone: its stages up to the
detailed route were built in that clone at commit b1e1e9f, whose flow they share, and kept their inputs' digests at
commit 879a88a, so the database is that of a clean build of commit 879a88a (run record *Closure runs X1 and X2 from
clean checkouts*). Later commits change only a comment of the ECO stage and documents; the comment changes the
stage's digest, so `make signoff` at a later commit runs the ECO rounds again, with the same code. Revision A's sign-off: **SIGNOFF PASS trammel_gfs: 29 passed**, setup +0.190 ns at the slow corner
and hold +0.097 ns at the fast corner. Of the own checks, the four-state start check (300 `clk` cycles), scan shift
through all 8 chains, insertion delay and skew, the floorplan on the spare stage's database (but for the listed
`utilization`) and the spares' reach pass.

Revision B's metal-only ECO on run X2's final database, beside revision A's
sign-off, passed its steps (`outside_change` takes 19 gates on 21 spare cells), and its sign-off gives
**SIGNOFF PASS trammel_gfs_b: 30 passed**, setup +0.140 ns at the slow corner and hold +0.097 ns at the fast corner,
the frozen check's 7 items unchanged; its scan shift passes on all 8 chains. `make signoff` ended with exit 0 in
185.6 minutes.

Run X1, of commit b1e1e9f with the ECO stage before commit 879a88a, failed both revisions' `parasitics` and `slack`
checks on the same layout: one tie net's extracted network was split, and the second ECO round's two up-sized cells
were moved 72 and 94 um by its legalization (setup -0.086 ns). Commit 879a88a routes such a net again and lets the
cells beside a new or resized cell shift (run record *Closure runs X1 and X2 from clean checkouts*).

Revision A's ECO stage and revision B's metal change (eco/ and flow/revb*.tcl) run in `make signoff`; no ECO script
or patch became unneeded with the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | `signoff run`: setup +0.190 ns at the slow corner, +1.972 ns typical, +2.694 ns fast | run X2 |
| Hold | met at slow and fast | `signoff run`: +0.097 ns at the fast corner, +0.173 ns typical, +0.300 ns slow; in shift +0.097 ns | run X2 |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | own script on the sign-off parasitics: clk 2.362 to 2.657 ns, skew 0.295 ns; `lite_clk` mean 0.256 ns after the `clk` mean | run X2 |
| Clock checks | clock-pin slew 150 ps, fanout 8, port skew | `signoff` clocks check passes (clock-pin slew 41.0 ps, port skew 0.097 ns against 0.5 ns) | run X2 |
| Electrical | no slew, capacitance or fanout miss | `signoff` electrical check passes | run X2 |
| Lane rate | at least 0.75 modules a cycle per lane over a full grid walk, conflicts included | missed on geometries with bank conflicts (listed `lane_rate`): the worst of 42 walks is 0.556 in revision A and 0.527 in revision B, with 11 and 20 walks below 0.75; 1.000 on the workload geometry in both; without conflicts 0.794, 0.889, 0.933 and 0.992 on square walks of 10, 12, 14 and 16 columns; the sweep model puts 6,541 of its 20,372 geometries below 0.75, worst 0.530 (estimates) | run LR1; the sweep's share from run record *Walk order sweep* |
| Size | about 33,000 placed instances | 58,893 synthesized cells (sign-off's count) and 16 macros; 72,835 instances at the spare stage, 77,409 logic cells on the final database; measured size by unit in the specification | run X2 |
| Outline | near 3:2 at 52 % starting utilization | 2,835.36 x 1,890.00 um core (fixed at RTL freeze), 51.99 % then, 53.08 % with the RTL of run K7, 53.16 % with that of commit fb20420, 54.3 % with the current RTL (listed `utilization`) | run D1; run K6; run N2; the `.ci/run` of commit c2d96b0 |
| Spare cells | near 2 %, each kind within 80 um | 249 groups, 2.58 % of the logic cell area at the spare stage and 2.27 % on the final database (listed `spare_share`, three attempts made); every kind within 80 um of every cell at the spare stage and on the final database | run X2 |
| Routability | no global-route overflow, clean route | global route 0 overflow; the main detailed route ended with 0 router violations, the first ECO round with 0 after its antenna round and the second with 0; `signoff` routing passes | run X2 |
| Static IR drop | within 3 % per rail | `signoff` IR check passes (0.151 %, 1.82 mV); 80.5 mW with the workload's activity | run X2 |
| DRC, LVS | clean | `drc` and `lvs` pass (SRAM insides as the kit's black boxes; density not checked) | run X2 |
| Equivalence, gate-level simulation | pass | `signoff` equiv, rtl and gatesim checks pass; the own four-state start check passes (300 `clk` cycles) | run X2 |
| Coverage, mutants | 90 % of lines and branches | `coverage` (lines 99.2 %, branches 98.4 %) and `mutants` pass | run X2 |
| Scan | a pattern through every chain | 8 chains pass on the final netlist of revision A (7,939 flip-flops) | run X2 |
| Revision B | the same limits | `signoff run`: SIGNOFF PASS trammel_gfs_b, setup +0.140 ns, hold +0.097 ns, frozen layers below Metal1, placement and clock tree; scan shift passes | run X2 |

<img src="doc/images/clock_tree.png" width="420" alt="Clock tree of run D1">

The clock tree of run D1 drawn over its layout by `make clock-picture`: trunk and H-tree
wires in red, from the clock pin at the south edge to 64 taps.

## Hand-off views

`make views` builds, for the revision that `FLOW_DIR` and `DESIGN_NAME` name, from its final
database and its sign-off run, into `build/views/<design>/`: the GDS, the Verilog netlist
with and without supply pins, an abstract LEF (signal pins, VDD and VSS on TopMetal1,
obstructions), Liberty at the slow, typical and fast corners (each written in an OpenROAD
session of its own, from the SDC without `set_driving_cell`), SPEF for each corner from
the sign-off extraction, a stand-alone SDC for each mode with the port budgets resolved,
and a manifest; `make views-check` checks them against the manifest. None of these files
is committed. Both revisions' views were last built in run W2, of the RTL before commit 95aa2b7, from its final
databases and sign-off extractions, and `make views-check` passed on all 12 of each; they were not built in run X2. The Liberty views use the kit's libraries under `$PDK_ROOT`, which
differ from the copies that `signoff` reads: the views' own timing reads setup +0.087 ns at the slow corner and hold
+0.079 ns at the fast corner in both revisions, where sign-off read +0.220 and +0.099 ns (run W2). The integration notes tell the chip team how to use the block.

## Open items

- The starting utilization: 54.3 % of the fixed core against 52 % within 2 points (listed
  `utilization`, shown by `make check-floorplan`).
- The lane rate: the target of 0.75 modules a cycle per lane over a full grid walk,
  conflicts included, is missed on geometries with bank conflicts in both revisions
  (listed `lane_rate`; run record *Lane rate through the ports*).
- The spare cells' share: 2.27 % of the logic cell area on run X2's final database against
  near 2 % (listed `spare_share`, three attempts made); the reach is met.
- The flow times its repairs on the kit's libraries (revision 0.1.4), and sign-off on the
  flow platform's copies (0.1.3), which read about 0.13 ns faster on the stall and bank
  address paths (run Q1). The ECO therefore works with that margin in hand on those paths,
  and the hand-off views, written with the kit's libraries, read the block's margin as
  thinner (revision A in run W2: +0.087 ns setup, +0.079 ns hold, against sign-off's +0.220 and +0.099 ns). On run
  X2's final database the flow's own extraction and libraries read setup +0.017 ns, and sign-off +0.190 ns.
- The integration notes' tables come from run K6b, of the RTL before commit fb20420.
- The detailed route's time: 127 minutes in run K6 with the machine to itself. Run L2's
  Metal2 adjustment ends the route clean in 86 minutes but starts the ECO 0.34 ns worse on
  setup and 0.23 ns worse on hold (run record *Detailed route time: Metal2 capacity and
  pin-dense spots*).
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- Of the mutants drawn for commit fb20420, survivors 22 and 98 change logic that no
  functional cycle reaches, and survivor 11 (a lane's negative y overflow sign stuck at
  0) is still unreached by any legal job that was searched (run record *Surviving
  mutants*). The lanes' flat-tile test of survivor 35 is gone with the new rule. The mutants
  check of commit c2d96b0 passes with a new survivor, 14: the clock gate enable of the
  loader's closed-row store of column 2 stuck at 1. The bench case `row_apart` now
  catches it (run record *Surviving mutants*): `signoff run --only
  lock,design,bench,coverage,mutants` on commit d08eefc passes with survivors 4 (the
  missing reset of `distance_s1`, survivor 5 of the first draw), 11, 22 and 98, all
  answered in that record; revision A's sign-off in run X2 leaves the same four.
- The bench checks after every walk that `CONFLICTS` does not exceed `WALK_CYCLES`, which
  the design does not promise: in run LR1 a revision B walk of 186 cycles read 195
  conflicts, since conflicts of the last indices fall after the last issue. No bench case
  meets such a walk.
- CI: `.ci/run` on commit 3b65be0 passed in 2,544 s (`make ci`: the four-state start check, the sign-off checks
  lock, design, bench, coverage and mutants, then `make ci-flow` and `make early`); it was not run on later commits,
  which change documents only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `trammel_gfs` |
| `tb/` | top-level testbench `trammel_gfs_tb`, and unit benches in `tb/unit/` |
| `model/` | bit-exact reference model, synthetic regions and the walk-order sweep |
| `tests/cases/` | test vectors written by `python3 model/write_cases.py` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | own checks: floorplan and scan, four-state simulation, lint, clock skew, scan shift, bench runner, GDS stream-out, wire capacitance fit |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the `signoff` command installed on the machine; only its
`SIGNOFF PASS` is a sign-off. It also uses Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Test command

```
make ci
```

runs the four-state start check (`scripts/xcheck.sh`, Icarus Verilog), then
`signoff run signoff/trammel_gfs.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement and spare cells with its checks (every endpoint
constrained, no constraint that matches nothing, legal macros, every supply pin
connected), the floorplan and scan check, and `signoff run --early` on the placed
database. `.ci/run` checks the tools and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make report` (slow-corner timing of the placed design), `make picture`, `make clock-picture` (the clock tree of `CHECK_DB` over its layout),
`make congestion` (global-route estimate), `make cts`, `make post-cts`,
`make global-route`, `make detail-route`, `make eco` (the routed database's own extraction,
then slew, capacitance, setup and hold repair on it, with only the changed nets routed again
and the clock trunk held, in two rounds),
`make final` (database, DEF, netlist and GDS), `make skew` (insertion delay and skew of `CHECK_DB`), `make scan` (scan shift
through every chain of the final netlist), `make power-sources` (the IR-drop feed
points, written into signoff/trammel_gfs.power.toml from the final database) and
`make signoff`, which runs `signoff run signoff/trammel_gfs.toml` and then the own
checks: scan shift through every chain, the four-state start, insertion delay and
skew on the sign-off parasitics, and the starting floorplan, pin sides and spare
cells.
`make check-spares` checks the spare cells' reach on `CHECK_DB` after the route, `make views`
and `make views-check` build and check the hand-off views, and `make eco-b`,
`make gates-b-used` and `make xor-b` build revision B from revision A's final database,
count the spare cells of each change and compare the layers below Metal1 of the two GDS.
`make routed-picture` draws the final GDS, `make drc-map` draws a detailed route's violations over its layout and counts them by
area and layer, and `make unit-size` gives the synthesized and placed size of each unit.
Revision B's changes are patches in `eco/`: `make bench-b` applies them to a copy in
`build/eco` and runs revision B's testbench, and `make ci-b` runs its sign-off checks
up to mutants; neither is part of `make ci`.
`scripts/lint.sh` and `scripts/xcheck.sh` run the lint and the four-state check.
`bash scripts/bench.sh [NAME ...]` builds the testbench and runs its runs.
`make lane-rate` and `make lane-rate-b` walk 21 geometries through the ports of each
revision's RTL and fail on any walk below 0.75 modules a cycle (run record *Lane rate
through the ports*), and `scripts/round_timing.sh` measures the solver's rounds and the
workload walk with two and three lanes (run record *Round and walk timing*); neither is
part of `make ci`.

## Testbench runs

| Run | What it checks |
|---|---|
| `workload` | 32 x 32 grid at 4.5 px, 20 degrees, 10 % keystone: bits, homography, `FIGURE lane_rate` |
| `refine,flat_tiles` | noisy symbol, three refinement rounds; symbols of 14 to 23.5 px modules, clean and with uniform noise of 16 and 20 levels, and quiet-zone tiles that hold timing samples, which must read as drawn; low-contrast symbols among marks and tiles at the flat test's boundary, against the model |
| `edges` | centers on and beyond every edge and corner of the region |
| `degenerate` | edges on one line, fewer than four edges, non-convex and misordered corners |
| `backpressure,walk_cycles` | module stream held for over 100 cycles and toggled in mid-walk; stalls of 1,000, 65,000 and 70,000 cycles, with `WALK_CYCLES` exact below 65,536 and 65,535 above |
| `registers` | every register, same-cycle accesses, writes while a job runs, interrupt, a region without `tlast` on its last beat |
| `settings` | region sent before the settings, `GRID` and `REFINE` written late and during a job, one corner word for each `CTRL.START` |
| `reset_core`, `reset_lite,lite_drop` | each reset alone in mid-job at six phases of the other clock, access in the first cycle after it, a cut-off region dropped up to its `tlast`; `CTRL`, `GRID`, `REFINE` and `PRIO` writes at the lite reset's first sampling edge and offers after its request, none of which may reach the core |
| `reset_min` | both resets at minimum length, alone and together, in each cycle of a crossing |
| `prio` | priority to lane 1 and changed in mid-walk |
| `rect` | 12 x 20 grid, gaps, early `tlast` with the corner word kept |
