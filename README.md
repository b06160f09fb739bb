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
scripts/draw_placement.py) and comes from run G1 (run record *Anchored placement*). The right picture is run K6b's final GDS (run record *Closure run K6 from a clean
checkout*): the top cell's Metal2 (blue), Metal3 (red), Metal4 (green),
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

**Revision A is signed off in run K6b, though not yet from one clean-checkout run of one
commit.** Run K6 (run record *Closure run K6 from a clean checkout*) is `make signoff` in a
fresh clone of commit ddb62cd, brought to commit 1c5b866 during its detailed route, before
the ECO stages that this commit changes. Its sign-off passed slack and electrical but failed
on their stale pending rows; run K6a signed off the same database again with those rows
removed and gave SIGNOFF FAIL on DRC alone (5.1.NW.b in 27 places and pSD.k in 3, in the
unfilled row stretches under the spares' blockages). Run K6b ran the ECO's second round
again at commit 68d5c3a, which fills those rows, and its sign-off gives **SIGNOFF PASS
trammel_gfs: 29 passed** (`signoff run --record`, DRC 43 minutes). Setup is +0.193 ns at the
slow corner and hold +0.042 ns at the fast corner. On run K6b's final database the own
checks pass too: scan shift through all 8 chains, the four-state start, clock insertion delay
and skew (2.685 and 0.394 ns on the sign-off parasitics), and the spares' reach; the floorplan
check passes on the spare stage's database, which run K6b did not change. A clean-checkout
`make signoff` of one commit with all of this has still to be run.

**Revision B is not signed off.** In run K6 (run T16) `make layout-b` passes on revision A's
first final database: the ECO finds its taps by structure and logic, uses 14 gates for the
toggle and 20 for `STATUS.OUTSIDE`, routes its 86 nets clean, keeps every other net's wires,
the base-layer XOR is empty and the scan shift of revision B passes. Its sign-off gives
**SIGNOFF FAIL trammel_gfs_b: 28 passed; failed: drc, slack**: the DRC boxes are revision A's
of that database, and setup misses by 1.895 ns on one endpoint, the toggle flip-flop, whose
copy of the conflict runs about 1,830 um on 8 spare cells from the compare to the prio tree's
branch point (listed `trammel_gfs_b:slack`; run record *Revision B timing*). Revision B has not
been built on the database of run K6b. On run K4b's layout the same ECO gives SIGNOFF PASS
trammel_gfs_b with 31 passed (run T15).

Since run K5 the flow has changed in these ways, each in run K6:

- the clock stage is replanned from run K4b's measured delays (run record *Clock insertion
  delay and skew replanned at the tree*); on run K6's sign-off parasitics clk reads 2.291 to
  2.685 ns, skew 0.394 ns (run K5b: 3.121 and 0.878 ns);
- the spare stage blocks the rows beyond the spares' reach (run record *Spares' reach:
  blocking the rows no group reaches*), and every cell is in reach on the final database; the
  ECO's last round removes those one-row blockages before its fill (commit 68d5c3a), since
  the filler placer had left them empty and the DRC failed there in run K6a;
- the ECO's second round sizes only and keeps every net's extracted wires (run record *ECO
  sizing on the extracted wires*); the first round buffers every SRAM output over 90 % of its
  capacitance limit.

From the clean checkout to the final database revision A took 3 h 34 min in run K6, its
sign-off 48 minutes, and the whole `make signoff` with revision B 4 h 41 min. The detailed
route is the longest stage (127 minutes, 7 violations left for the ECO, which ends with none).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | `signoff run`: setup +0.193 ns at the slow corner, +1.869 ns typical, +2.600 ns fast; every one of 15,316 endpoints met | run K6b |
| Hold | met at slow and fast | `signoff run`: +0.042 ns at the fast corner, +0.115 ns typical, +0.231 ns slow; in shift +0.094 ns | run K6b |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | own script on the sign-off parasitics: clk 2.291 to 2.685 ns, skew 0.394 ns; `lite_clk` mean 0.086 ns after the `clk` mean | run K6 |
| Clock checks | clock-pin slew 150 ps, fanout 8, port skew | `signoff` clocks check passes (clock-pin slew 43.8 ps, port skew 0.157 ns against 0.5 ns) | run K6b |
| Electrical | no slew, capacitance or fanout miss | `signoff` electrical check passes (worst SRAM output 58.36 fF against 64) | run K6b |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles); revision B under alternating priority 1.000 | bench runs `workload` of revisions A and B |
| Size | about 33,000 placed instances | 56,472 synthesized cells (sign-off's count) and 16 macros; 70,002 instances at the spare stage, 74,516 logic cells on the final database; measured size by unit in the specification | run K6 |
| Outline | near 3:2 at 52 % starting utilization | 2,835.36 x 1,890.00 um core (fixed at RTL freeze), 51.99 % then, 53.08 % with the current RTL and flow | run D1; run K6 |
| Spare cells | near 2 %, each kind within 80 um | 241 groups, 2.65 % of the logic cell area at the spare stage and 2.33 % on the final database (listed `spare_share`, three attempts made); every kind within 80 um of every cell at the spare stage and on the final database | run K6 |
| Routability | no global-route overflow, clean route | global route 0 overflow; the detailed route left 7 router violations after 127 min, the ECO none; `signoff` routing passes | runs K6 and K6b |
| Static IR drop | within 3 % per rail | `signoff` IR check passes (0.176 %) | run K6b |
| DRC, LVS | clean | `drc` and `lvs` pass (SRAM insides as the kit's black boxes; density not checked); run K6a failed DRC in the unfilled blocked rows | run K6b |
| Equivalence, gate-level simulation | pass | `signoff` equiv, rtl and gatesim checks pass; the own four-state start check passes | runs K6b and K6 |
| Coverage, mutants | 90 % of lines and branches | `coverage` and `mutants` pass | run K6b |
| Scan | a pattern through every chain | 8 chains pass on the final netlists of revisions A and B | runs K6 and T16 |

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
is committed. On run K6's first final database `make views` built the 12 views and
`make views-check` passes on them. The Liberty views use the kit's libraries under `$PDK_ROOT`, which
differ from the copies that `signoff` reads: on that layout the views' own timing
reads setup +0.041 ns and hold +0.025 ns at the slow and fast corners, where sign-off
reads +0.193 and +0.042 ns. The integration notes (doc/integration.rst) tell
the chip team how to use the block.

## Open items

- One clean-checkout `make signoff` of one commit: run K6b's sign-off passes, but it stands on
  run K6 with two of its stages run again at later commits (see Status). Revision B has to be
  built on the database that such a run signs off.
- Revision B's toggle: setup -1.895 ns into the toggle flip-flop on run K6's layout
  (listed `trammel_gfs_b:slack`). Revision A's layout puts the prio tree's only branch
  point that feeds the arbiter alone about 1,050 um from the arbiter and the conflict
  compare, so the toggle, which must stand beside that branch point, cannot take the conflict
  in one cycle on spare cells. A revision A hook that keeps a prio buffer beside the arbiter
  would let both stand beside the compare; it has not been built. Revision B was not built
  on run K6b's database, whose fill differs from run K6's.
- The spare cells' share: 2.33 % of the logic cell area on the final database against near
  2 % (listed `spare_share`, three attempts made); the reach is met.
- The flow times its repairs on the kit's libraries (revision 0.1.4), and sign-off on the
  flow platform's copies (0.1.3), which read about 0.13 ns faster on the stall and bank
  address paths (run Q1). The ECO therefore works with that margin in hand on those paths.
- The hand-off views were built from run K6's first final database, not run K6b's, whose
  fill alone differs. Their own timing on the kit's libraries reads setup +0.041 ns at the
  slow corner and hold +0.025 ns at the fast corner, where sign-off reads +0.193 and
  +0.042 ns: the block's margin as the chip's tools will see it is thin.
- The detailed route's time: 127 minutes in run K6. Run L2's Metal2 adjustment ends the
  route clean in 86 minutes but starts the ECO 0.34 ns worse on setup and 0.23 ns worse on
  hold (run record *Detailed route time: Metal2 capacity and pin-dense spots*).
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- Of the mutants drawn for commit a1cb052, survivor 11 (a lane's negative y overflow
  sign stuck at 0) has no test, because no legal job that was searched reaches a y
  numerator overflow, and survivor 99 changes no defined behaviour (run record
  *Surviving mutants*).
- CI: `.ci/run` from a clean clone with an empty `HOME` passed on commit 1c5b866 in
  1,709 s, beside run K6. The later commits change the ECO script, the pending list and the
  records, which CI does not run; the pending list is read by CI's sign-off checks, none of which
  has a pending row.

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
