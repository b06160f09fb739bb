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
scripts/draw_placement.py) and comes from run G1 (run record *Anchored placement*). The right picture is run K4b's signed-off GDS (run record *ECO on
run K3's detailed route*): the top cell's Metal2 (blue), Metal3 (red), Metal4 (green),
Metal5 (orange) and TopMetal1 (grey), with the cells and SRAMs as outlines, drawn by
`make routed-picture` (scripts/draw_routed.py). Over the bank array only Metal5 runs,
since the SRAMs close Metal2 to Metal4.

## Status

RTL freeze is declared: the RTL of commit 5fae8f3 is frozen, with the outline fixed at
2,835.36 x 1,890.00 um (commit fb6ddab; specification, Floorplan), and the outline is now a
locked goal on the die area. After the freeze the RTL changed once, for timing (commit
e195056, run record *Path shortening at placement*); every unit keeps its port behaviour
cycle for cycle. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

**Revision A gives SIGNOFF PASS on run K4b's layout; the own checks do not all pass.** Run K4b
(run record *ECO on run K3's detailed route*) is `make signoff` with the ECO stage of commit
013a6a5 on the detailed route of run K3 (commit 9ecd25f, run record *Closure run K3 from a
clean checkout*), its first ECO round from run K4 at commit 7ea6c78: `signoff run` gives
**SIGNOFF PASS trammel_gfs: 28 passed**, with lock, frozen, rebuilt, levels, faults and
record not applicable (the run's clone had no locked copy beside it; the lock check of the
CI runs of commits 013a6a5 and 00a38b3 passes). The stages up to the detailed route are run K3's from a
clean checkout, so this is not yet the one clean-checkout `make signoff` of one commit that
closure asks for. Of the own checks, scan shift and the floorplan check pass; the clock
skew script (3.141 ns insertion, 1.010 ns skew against 3.0 and 0.7 ns), the spare cells'
reach (two cells 87 um away) fail, each listed in signoff/pending. The four-state start
check failed there too, because Icarus Verilog rejected the lanes' RTL since its timing
change; commit 54ef485 indexes those selects as flat vectors and the check passes on it.
Revision B's layout, built by `make layout-b` from run K4b's final database with the ECO
of the run record *Revision B timing* (run T8), passes its own ECO check and gives
**SIGNOFF PASS trammel_gfs_b: 30 passed**, and its scan shift passes; `make signoff` has
not been run as a whole with that ECO. The figures in the table below come from run K4b
unless a row names another.

The ECO stage now, beside what runs K1 to K3 gave it (the trunk held out of its route as
obstructions, two repair rounds, port buffers on the scan inputs, the spares' pull, route
calls of 10 passes):

- buffers the SRAM outputs that the capacitance check names, which the design repair
  leaves as they are (run K3's route: two read-data pins at 67.8 and 66.2 fF against 64);
- repairs its first round to 0.10 ns rather than 0.30 ns of setup margin, since the
  flow's extraction reads about 0.12 ns worse than sign-off on the same wires;
- moves a cell whose pin a held trunk wire covers, and routes its nets again: the short
  that runs K2, K3 and K4 kept to the end was such a pin, under a trunk net whose global
  route runs 240 um north on Metal2 through the crossbar column;
- widens the held trunk wires' obstructions by 0.03 um, so that the router keeps the
  kit's 0.24 um wide-metal spacing beside them (run K4's sign-off named two lines at
  0.22 um);
- estimates its second round's new nets from the placement, since the first round's
  guides miss pins that it moved (RSZ-0074).

The detailed route is the flow's longest stage (run K3: 3 h 9 min with 27 violations
left). Run L2 (run record *Detailed route time: Metal2 capacity and pin-dense spots*) left
Metal2 more room at the global route (adjustment 0.6 in place of 0.4) and its detailed
route ended clean at the tenth pass in 86 minutes, beside two other runs; it costs 0.34 ns
of setup and 0.23 ns of hold on the routed wires, and the flow keeps 0.4 until the repairs
win that back. Spreading the cells of pin-dense spots (run L3) gave no better passes, and
the capacity cuts of the tool notes (run L1) overflowed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | `signoff run`: setup +0.113 ns at the slow corner, +1.79 ns typical, +2.54 ns fast | run K4b, commit 013a6a5 |
| Hold | met at slow and fast | `signoff run`: +0.071 ns at the fast corner, +0.162 ns typical, +0.257 ns slow; in shift +0.076 ns | run K4b |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | own script on the sign-off parasitics: latest 3.141 ns, skew 1.010 ns (fails; listed `clock_skew`); `lite_clk` mean 0.115 ns after the `clk` mean | run K4b |
| Clock checks | clock-pin slew 150 ps, fanout 8, port skew | `signoff` clocks check passes (clock-pin slew 44.6 ps at the typical corner) | run K4b |
| Electrical | no slew, capacitance or fanout miss | `signoff` electrical check passes (worst capacitance 63.71 fF against 64 at an SRAM output) | run K4b |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles); revision B under alternating priority 1.000 | bench runs `workload` of revisions A and B |
| Size | about 33,000 placed instances | 56,472 synthesized cells (sign-off's count) and 16 macros; 70,103 instances placed, 74,979 at the global route (runs P1 and C3); measured size by unit in the specification | run K4b; runs P1 and C3 |
| Outline | near 3:2 at 52 % starting utilization | 2,835.36 x 1,890.00 um core (fixed at RTL freeze), 51.99 % then, 53.1 % with the current RTL and flow | run D1; run C3's spare stage |
| Spare cells | near 2 %, each kind within 80 um | 239 groups, 2.62 % of the logic cell area at the spare stage (2.35 % of the cell area at the global route in run C3), every kind within 80 um of every cell at the spare stage; on the final database two cells stand 87 um from a nand2, nor2, inverter and tie-low, one 83 um from a flip-flop (fails; listed `spare_share` and the reach) | runs K4b and C3 |
| Routability | no global-route overflow, clean route | global route 0 overflow; run K3's detailed route left 27 router violations after 3 h 9 min, the ECO 4 that the router names at a held trunk wire; `signoff` routing passes; with more room on Metal2 the route ends clean at its tenth pass (run L2) | runs K3, K4b and L2 |
| Static IR drop | within 3 % per rail | `signoff` IR check passes | run K4b |
| DRC, LVS | clean | `drc` and `lvs` pass (SRAM insides as the kit's black boxes; density not checked) | run K4b |
| Equivalence, gate-level simulation | pass | `signoff` equiv, rtl and gatesim checks pass; the own four-state start check passes on the RTL of commit 54ef485 (`scripts/xcheck.sh`, 300 cycles) | run K4b; commit 54ef485 |
| Coverage, mutants | 90 % of lines and branches | `coverage` and `mutants` pass | run K4b; CI of commit 013a6a5 |
| Scan | a pattern through every chain | 8 chains pass on run K4b's final netlist | run K4b |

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
is committed. On run K4b's signed-off layout `make views` built the 12 views in 8 minutes and
`make views-check` passes on them. The Liberty views use the kit's libraries under `$PDK_ROOT`, which
differ from the copies that `signoff` reads: on run K4b's layout the views' own timing
reads setup +0.0007 ns and hold +0.038 ns at the slow and fast corners, where sign-off
reads +0.113 and +0.071 ns. The integration notes (doc/integration.rst) tell
the chip team how to use the block.

## Open items

- No clean-checkout `make signoff` of one commit has run to the end with the current flow.
  Run K4b's sign-off rests on run K3's stages up to the detailed route (clean checkout,
  commit 9ecd25f) and on the ECO stage of later commits. At run K3's route time a full
  rebuild and sign-off does not fit one session: its detailed route took 3 h 9 min against
  about 4.5 hours for the whole of revision A.
- The detailed route's time: run L2's Metal2 adjustment ends the route clean in half the
  time but starts the ECO 0.34 ns worse on setup and 0.23 ns worse on hold, and the ECO of
  commit 3b4204c on it left 14 violations against held trunk wires (run record *Detailed
  route time: Metal2 capacity and pin-dense spots*). Its repairs at the global route and
  hold before the route are the open causes.
- The clock trunk's global route detours on Metal2 through the crossbar column, where its
  double-width wires pass over cell pins: 609 signal pins lie under held trunk wires on
  run K3's route. The ECO moves a cell only when the router names a violation there; the
  router still names 4 violations at the moved cell's old place, which sign-off's routing
  check and LVS do not see.
- The clock tree reads 3.141 ns of insertion and 1.010 ns of skew on the sign-off
  parasitics of run K4b, against 3.0 and 0.7 ns (listed `clock_skew`); the trunk and H-tree
  have not been replanned from measured segment delays.
- The spares' reach: two cells stand 87 um from a nand2, nor2, inverter and tie-low and one
  83 um from a spare flip-flop on the final database (`make check-spares`), and the pull
  after legalization moves the same two cells back and forth in its later rounds. Since
  commit 9701451 the spare stage blocks the rows beyond the reach, and run M1 ends the
  global route with every cell in reach (run record *Spares' reach: blocking the rows no
  group reaches*); no detailed route has been built with it yet. Spare
  cells take 2.35 % of the cell area at the global route against near 2 % (listed miss
  `spare_share`, three attempts made).
- Revision B: `make signoff` builds it from revision A's final database. On run K4b's, its
  first ECO failed setup by 3.54 ns on 129 endpoints, the electrical limits, the antenna
  rule, routing, DRC and LVS, because single-drive spare cells drove long nets unbuffered
  (run record *ECO on run K3's detailed route*). The ECO now keeps the toggle beside the
  leader mux and the OUTSIDE stretch beside the lanes, carries the two long nets on
  inverters, and holds the router's patches; run T8 signs off with setup +0.112 ns
  (revision A's own AXI4-Lite path), 11 and 20 spare cells for the two changes (run record
  *Revision B timing*). Revision B keeps the sticky bit in
  `u_regs.status[5]`, a register of revision A that no keep attribute holds.
- The hand-off Liberty views, timed on the kit's libraries under `$PDK_ROOT`, read setup
  +0.0007 ns at the slow corner on run K4b's layout, where sign-off's copies read
  +0.113 ns: the block's margin as the chip's tools will see it is near zero.
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- Of the mutants drawn for commit a1cb052, survivor 11 (a lane's negative y overflow
  sign stuck at 0) has no test, because no legal job that was searched reaches a y
  numerator overflow, and survivor 99 changes no defined behaviour (run record
  *Surviving mutants*).
- The CI runs of commits 013a6a5 and 00a38b3 (`.ci/run` from a clean clone, empty `HOME`)
  passed in 1,344 and 1,197 s, beside run K4b's ECO and revision B's sign-off; the commits
  after 00a38b3 change only the README and the run records.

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

runs `signoff run signoff/trammel_gfs.toml --only lock,design,bench,coverage,mutants`, the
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

## Testbench runs

| Run | What it checks |
|---|---|
| `workload` | 32 x 32 grid at 4.5 px, 20 degrees, 10 % keystone: bits, homography, `FIGURE lane_rate` |
| `refine` | noisy symbol, three refinement rounds |
| `edges` | centers on and beyond every edge and corner of the region |
| `degenerate` | edges on one line, fewer than four edges, non-convex and misordered corners |
| `backpressure` | module stream held for over 100 cycles and toggled in mid-walk |
| `registers` | every register, same-cycle accesses, writes while a job runs, interrupt, a region without `tlast` on its last beat |
| `settings` | region sent before the settings, `GRID` and `REFINE` written late and during a job, one corner word for each `CTRL.START` |
| `reset_core`, `reset_lite` | each reset alone in mid-job at six phases of the other clock, access in the first cycle after it, a cut-off region dropped up to its `tlast` |
| `reset_min` | both resets at minimum length, alone and together, in each cycle of a crossing |
| `prio` | priority to lane 1 and changed in mid-walk |
| `rect` | 12 x 20 grid, gaps, early `tlast` with the corner word kept |
