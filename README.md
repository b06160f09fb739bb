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
locked goal on the die area. After the freeze the RTL changed for timing (commit
e195056, run record *Path shortening at placement*) and so that Icarus Verilog compiles
it for the four-state start check (commit 54ef485, selects indexed as flat vectors); every
unit keeps its port behaviour cycle for cycle. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

**Revision A is not signed off.** Run K5 (run record *Closure run K5 from a clean checkout*)
is `make signoff` in a fresh clone of commit 54ef485. It stopped in the ECO's second round
on RSZ-0074; run K5b continued the same clone from the first ECO round with commit 0c14548,
whose second round sizes and swaps only. Its sign-off gives **SIGNOFF FAIL trammel_gfs:
27 passed; failed: slack, electrical**: setup misses by 0.021 ns on one of 15,316
endpoints (the lanes' stall path into lane 0's hold gate), and one SRAM read-data pin
reads 64.24 fF against 64. Routing, antenna, DRC, LVS, IR drop, clocks, hold (+0.084 ns),
equivalence, gate-level simulation and the bench pass, and so does the lock check. Of the
own checks, scan shift, the four-state start check and the floorplan check pass; clock skew
(3.121 ns insertion, 0.878 ns skew against 3.0 and 0.7 ns) and the spares' reach (two cells
83 to 84 um away) fail. The figures in the table below come from run K5b unless a row names
another. The earlier run K4b (run record *ECO on run K3's detailed route*) gave SIGNOFF PASS
with 28 checks, on run K3's detailed route with the ECO of later commits, so it was not one
clean-checkout run of one commit either.

**Revision B is not signed off from `make signoff`.** Its ECO, reworked in runs T1 to T8
(run record *Revision B timing*), gives **SIGNOFF PASS trammel_gfs_b: 30 passed** on run
K4b's layout, with its own ECO check, spare-cell count, base-layer XOR and scan shift
passing. On run K5's layout it stops before any change, because it names two repair-buffer
nets and four synthesized nets of run K4b's layout (listed `revb_taps`).

Since run K5 was built, the flow has four changes that no detailed route has run with yet:

- the clock stage is replanned from run K4b's measured delays (run record *Clock insertion
  delay and skew replanned at the tree*): the balancing's lookup fixed, the clock gates
  clocked from buffers of their own at each tap, branch points kept out of macros and
  upright branches in macro-free columns. On run K3's placement the global route's guides
  read clk 2.495 to 2.736 ns (skew 0.241 ns) against 2.252 to 3.182 ns;
- the spare stage blocks the rows beyond the spares' reach, so no later legalization pushes
  a cell there (run record *Spares' reach: blocking the rows no group reaches*); with the
  new clock stage (run M2) the global route ends with every cell in reach, clk 2.492 to
  2.708 ns on the guides, setup +0.04 ns and hold +0.03 ns;
- the ECO's second round repairs setup by sizing and swaps only, which cleared run K5's
  stop (commit 0c14548);
- the ECO buffers every SRAM output over 90 % of its capacitance limit (commit 32fab99).

The detailed route is still the longest stage: 123 minutes in run K5 with 10 violations
left for the ECO (run K3: 189 minutes, 27). Through the ECO's first round, revision A took
3 h 45 min from a clean checkout, and its sign-off 42 minutes. Run L2 (run record
*Detailed route time: Metal2 capacity and pin-dense spots*) ended its route clean in 86
minutes with more room on Metal2, at a cost of 0.34 ns of setup and 0.23 ns of hold, so
the flow keeps the present adjustment.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | `signoff run`: setup -0.021 ns at the slow corner on 1 of 15,316 endpoints (fails; listed `trammel_gfs:slack`), +1.82 ns typical, +2.58 ns fast | run K5b, commits 54ef485 and 0c14548 |
| Hold | met at slow and fast | `signoff run`: +0.084 ns at the fast corner, +0.157 ns typical, +0.252 ns slow; in shift +0.084 ns | run K5b |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | own script on the sign-off parasitics: latest 3.121 ns, skew 0.878 ns (fails; listed `clock_skew`); `lite_clk` mean 0.147 ns after the `clk` mean; the replanned clock stage reads 2.708 ns and 0.215 ns on the global route's guides (run M2) | run K5b; run M2 |
| Clock checks | clock-pin slew 150 ps, fanout 8, port skew | `signoff` clocks check passes (clock-pin slew 45.4 ps at the typical corner) | run K5b |
| Electrical | no slew, capacitance or fanout miss | `signoff` electrical check fails on one SRAM read-data pin, 64.24 fF against 64 (listed `trammel_gfs:electrical`); no slew or fanout miss | run K5b |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles); revision B under alternating priority 1.000 | bench runs `workload` of revisions A and B |
| Size | about 33,000 placed instances | 56,472 synthesized cells (sign-off's count) and 16 macros; 70,103 instances placed, 74,979 at the global route (runs P1 and C3); measured size by unit in the specification | runs K5b, P1 and C3 |
| Outline | near 3:2 at 52 % starting utilization | 2,835.36 x 1,890.00 um core (fixed at RTL freeze), 51.99 % then, 53.1 % with the current RTL and flow | run D1; run C3's spare stage |
| Spare cells | near 2 %, each kind within 80 um | 241 groups, 2.65 % of the logic cell area at the spare stage (2.35 % of the cell area at the global route in run C3), every kind within 80 um of every cell at the spare stage; on the final database two cells stand 83 to 84 um from a nand2, nor2, inverter and tie-low (fails; listed `spare_share`); with the rows beyond the reach blocked, every cell is in reach at the global route (runs M1, M2) | runs K5b, C3, M1 and M2 |
| Routability | no global-route overflow, clean route | global route 0 overflow; run K5's detailed route left 10 router violations after 123 min, the ECO none that sign-off sees; `signoff` routing passes; with more room on Metal2 the route ends clean at its tenth pass (run L2) | runs K5b and L2 |
| Static IR drop | within 3 % per rail | `signoff` IR check passes | run K5b |
| DRC, LVS | clean | `drc` and `lvs` pass (SRAM insides as the kit's black boxes; density not checked) | run K5b |
| Equivalence, gate-level simulation | pass | `signoff` equiv, rtl and gatesim checks pass; the own four-state start check passes | run K5b |
| Coverage, mutants | 90 % of lines and branches | `coverage` and `mutants` pass | run K5b |
| Scan | a pattern through every chain | 8 chains pass on run K5b's final netlist | run K5b |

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

- Revision A's sign-off from a clean checkout: run K5b misses setup by 0.021 ns on the
  lanes' stall path and one SRAM output's capacitance by 0.24 fF (listed
  `trammel_gfs:slack` and `trammel_gfs:electrical`). The stall path's capture gate is
  clocked 1.0 ns before its launching register on run K5's tree. The next clean run is of a
  commit with the replanned clock tree, the spares' blockages, the second ECO round's
  sizing-only repair and the macro outputs' tighter limit, none of which has had a detailed
  route yet.
- The clock tree: 3.121 ns of insertion and 0.878 ns of skew on run K5b's sign-off
  parasitics against 3.0 and 0.7 ns (listed `clock_skew`). The replanned stage meets both
  on the global route's guides only (runs S4 and M2); its lanes' stall paths clock their
  gates 0.05 to 0.12 ns earlier against the launching registers, and the global route's
  setup margin there varied by 0.2 ns from run to run.
- The spares' reach on the final database (two cells 83 to 84 um away in run K5b) and the
  spare cells' share (2.35 % of the cell area at the global route against near 2 %, listed
  `spare_share`, three attempts made). Runs M1 and M2 keep every cell in reach up to the
  global route with the new blockages.
- Revision B's ECO names two repair-buffer nets and four synthesized nets of run K4b's
  layout and stops on run K5's (listed `revb_taps`); on run K4b's layout it signs off (run
  T8, 11 and 20 spare cells for the two changes). Revision B keeps the sticky bit in
  `u_regs.status[5]`, a register of revision A that no keep attribute holds.
- The detailed route's time: 123 minutes in run K5. Run L2's Metal2 adjustment ends the
  route clean in 86 minutes but starts the ECO 0.34 ns worse on setup and 0.23 ns worse on
  hold (run record *Detailed route time: Metal2 capacity and pin-dense spots*).
- The clock trunk's global route detours on Metal2 through the crossbar column, where its
  double-width wires pass over cell pins: the ECO moved `u_fetch.cell_5458` off a held trunk
  wire in both rounds of run K5b.
- The hand-off Liberty views, timed on the kit's libraries under `$PDK_ROOT`, read setup
  +0.0007 ns at the slow corner on run K4b's layout, where sign-off's copies read
  +0.113 ns: the block's margin as the chip's tools will see it is near zero. The views
  were not rebuilt on run K5b's layout.
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- Of the mutants drawn for commit a1cb052, survivor 11 (a lane's negative y overflow
  sign stuck at 0) has no test, because no legal job that was searched reaches a y
  numerator overflow, and survivor 99 changes no defined behaviour (run record
  *Surviving mutants*).
- CI: `.ci/run` from a clean clone with an empty `HOME` passed on commit 54ef485 in
  1,113 s, on 1d118dc in 1,408 s and on b673ca4 in 1,655 s, beside other runs. The
  commits after b673ca4 change the README, the design review and the clock check scripts,
  which CI does not run.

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
