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
scripts/draw_placement.py) and comes from run G1 (run record *Anchored placement*). The right picture is the routed layout's GDS, Metal2 to
TopMetal1, drawn with KLayout, from run C3 of run record *First full pass*.

## Status

RTL freeze is declared: the RTL of commit 5fae8f3 is frozen, with the outline fixed at
2,835.36 x 1,890.00 um (commit fb6ddab; specification, Floorplan). From here an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

`make signoff` from a clean checkout of commit fb6ddab (run D1, run record *Sign-off from a
clean checkout*) reached GDS and ran the whole sign-off in both modes: every stage rebuilt
from an empty build folder, with the trunk and H-tree clock, and the detailed route ended
with no violations and no antenna fault. Its verdict is **SIGNOFF FAIL**: 24 groups passed
(DRC, LVS, routing, IR drop, gate-level simulation, equivalence, mutants and coverage among
them); slack, electrical limits and clocks are open, each listed in signoff/pending with its
figure; antenna and record failed only on two pending rows that commit fb6ddab still
carried and that are removed since. The run wrote runs/signoff.csv. The layout figures
below come from run D1 (commit fb6ddab) unless the row names another run. The cause of
most misses is known: the flow estimated about half the wire capacitance that the
sign-off extraction finds, so no repair saw the loads of the long routed nets (run record
*Sign-off from a clean checkout*). The flow now estimates wires with layer values fitted
to that extraction (run D2, commits a41f5ab and 91e7b22, run record *Fitted wire estimate*): after the clock tree it
reads setup -1.73 ns, TNS -103.47 ns and hold +0.08 ns, where run D1's estimate said
-0.22 ns, and its global route needed wider routing capacity. Run D2 has not been
routed yet, so the sign-off figures below are still run D1's.

After the freeze the RTL changed once, for timing (commit e195056; its reason is run D2's
placed timing report, run record *Path shortening at placement*): stages of the lane
projection, the lanes, the loader, the edge finder and the solver were rebalanced, and
every unit keeps its port behaviour cycle for cycle (all bench runs, unit benches and
mutants pass). Run F1 (commit 11435a2) placed that RTL at a slow-corner WNS of -0.264 ns
with the fitted estimate, inside the bound of -0.43 ns, and met setup and hold after the
clock tree on the placement estimate (+0.03 ns, +0.07 ns). Its global route, with lighter
layer cuts that stopped most detours round the bank rows, read -0.62 ns of setup and
-1.05 ns of hold. Run F2 (commit a1cb052) kept the macros' clock branches in the channels
they face: -0.90 ns of setup and -0.59 ns of hold on its global route, with no overflow
(run record *Global-route detours*). Its detailed route choked on Metal2 and Metal3, so run
F3 (commit 97394dc) went back to run D1's cuts on those layers: -1.64 ns and -0.76 ns on the
global route. Run F2 was stopped in its detailed route's second pass; run F3's detailed route
is described under open items.

Run G1 (commits 924bc8b and e68499c, run record *Anchored placement*) keeps the strips north
and south of the bank array free of cells and places the other cells a second time once the
loader, crossbar and bank cells stand in their areas. The lanes' logic now stays east of
the array: placed setup is met (0.00 ns, no failing endpoint), and the spare stage needs
237 groups in place of 270, 2.66 % of the placed cell area. After the tree it reads
-0.16 ns of setup and +0.01 ns of hold, and on its global route -1.89 ns of setup (TNS
-36.69 ns, against run F3's -723.26 ns) and -0.32 ns of hold, with no overflow. Runs G2 and
G3 (commits f949643 and a1d6db3) took the same placement through a tree stage that
keeps every cell within the spares' reach and splits clock nets to the fanout limit: the
floorplan check passes after the tree (2.4 % spare share), and run G3's global route reads
-2.20 ns (TNS -79.70 ns) and -0.31 ns of hold. No run of the current placement flow is
routed in detail.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | routed and extracted: setup -6.98 ns (1,436 of 14,810 endpoints), recovery -2.04 ns (reset tree); typical corner -0.28 ns on one endpoint. Current RTL, not yet routed: placed 0.00 ns (ideal clocks, no failing endpoint); after the tree -0.16 ns; global route -1.89 ns, TNS -36.69 ns (the lanes' stall path into their clock-gate copies) | run D1, commit fb6ddab; run G1, commits 924bc8b and e68499c |
| Hold | met at slow and fast | -0.54 ns at the fast corner (78 endpoints, SRAM write data of bank[2] and bank[9]); -0.41 ns at the slow corner (3). Current RTL: +0.01 ns after the tree; global route -0.32 ns | run D1, commit fb6ddab; run G1, commits 924bc8b and e68499c |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | `clk` mean 2.764 ns, latest 4.076 ns (bank[2] clock pin), skew 1.964 ns; `lite_clk` mean 0.052 ns from the `clk` mean (extracted, no derate); sign-off port skew passes. Current RTL: latest sink 3.036 ns, earliest 2.474 ns on the placement estimate | run D1, commit fb6ddab; run G1, commit 924bc8b |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles) | bench run `workload` |
| Size | about 33,000 placed instances | 56,488 synthesized cells and 16 macros, 74,051 instances at the global route before fill | run G1, commits 924bc8b and e68499c |
| Outline | near 3:2 at 52 % starting utilization | 2,835.36 x 1,890.00 um core (fixed at RTL freeze), 51.99 % then, 53.08 % with the current RTL | run D1, commit fb6ddab; run F1, commit 11435a2 |
| Spare cells | near 2 %, each kind within 80 um | 237 groups, every kind within 80 um of every cell at placement and after the tree: 2.66 % of the placed cell area, 2.36 % after the tree, 2.32 % at the global route; at the global route 17 cells lie up to 19 um beyond the reach | runs G1 and G3, commits 924bc8b, f949643 and a1d6db3 |
| Routability | no global-route overflow, clean route | global route 0 overflow; detailed route 0 violations; no antenna fault after three repair rounds; `signoff` routing passes and its antenna check finds no net (its one failing item was the stale pending row, now removed) | run D1, commit fb6ddab |
| Static IR drop | within 3 % per rail | 0.25 % on VDD, 0.20 % on VSS at 81.2 mW (typical corner), fed at assumed chip strap crossings | run D1, commit fb6ddab |
| DRC, LVS | clean | `drc` and `lvs` pass (SRAM insides as the kit's black boxes; density not checked) | run D1, commit fb6ddab |
| Coverage | 90 % of lines and branches | 99.19 % of lines, 98.03 % of branches (`signoff` coverage check) | CI of commit b23094c |
| Scan | a pattern through every chain | 8 chains pass on the final netlist | run D1, commit fb6ddab |

<img src="doc/images/clock_tree.png" width="420" alt="Clock tree of run D1">

The clock tree of run D1 drawn over its layout by `make clock-picture`: trunk and H-tree
wires in red, from the clock pin at the south edge to 64 taps.

## Open items

- Timing is not closed on a routed design. Run D1, on the RTL before the timing change,
  signed off at -6.98 ns of setup, because the flow's wire estimate then gave about half
  the extracted capacitance. The current RTL meets setup at placement and nearly after the
  clock tree (run G1: 0.00 ns and -0.16 ns), but run G1's global route reads -1.89 ns of
  setup (TNS -36.69 ns) and -0.32 ns of hold. The setup misses are the stall path: a lane's
  request address through the crossbar's conflict compare to the enables of the lane's
  clock-gate copies, whose clock pins arrive about 1.0 ns before the launching registers',
  through single-strength buffers that the placement's fanout repair left on long nets
  (run record *Anchored placement*).
- The clock tree's latest sink is 3.034 ns on the placement estimate (run G3), above the
  3.0 ns insertion limit; run D1's extracted tree reached 4.076 ns at bank[2]'s clock pin.
- On run F2's global route the SRAMs' tied mask and test-data pins read 0.64 ns of slew
  against their 0.38 ns limit (shared tie cells). A loader clock-gate root drove 32
  buffers against the kit's fanout limit of 8 (runs F2 and G1); the tree stage now splits
  every clock net to the limit (run G3: none over 8 after the tree), and on run F2's route
  antenna diodes took two clock leaves to 10 and 13 loads.
- The ECO stage (`make eco`) repaired run D1's routed layout on its own extraction from
  -7.11 to -1.72 ns of setup and from -0.58 to +0.08 ns of hold (run E1), but its 3,097 new
  cells cost a whole new detailed route, which did not end within the session; run E1 has
  no routed result (run record *Fitted wire estimate*).
- The detailed route of run D1 took 3 h 06 min and its antenna rounds 49 min; with the
  36 minutes of the sign-off run, a rebuild and sign-off takes about 5 h 10 min. The
  global route's layer cuts trade the detailed route against timing: with cuts of 20 and
  10 % on Metal2 and Metal3 (run F2) the detailed route's first pass left 93,977
  violations, with run D1's 40 and 30 % (run F3) 56,380 against
  run D1's 42,685, but the global route then read -1.64 ns instead of -0.90 ns. Run F2's
  route was stopped in its second pass. Run F3's detailed route was taken up again at 14
  threads: its passes left 56,380, 33,954, 33,108, 14,163, 10,069, 8,880 and 7,986
  violations, with the later passes running on one or two cores for about 40 minutes each,
  and it was stopped after 3 h 40 min in its eighth pass. The flow keeps 40, 30, 0 and 0 %
  (run record *Global-route detours*).
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- The instance count (74,051 at run G1's global route, before fill) is well above the
  plan's 33,000, because the lanes synthesize to about 15,000 cells each against 5,500
  planned. `LANES` stays 2, because only two lanes give the 16 macros, the 8 fetch
  slots and the revision B priority toggle. The specification corrects the planned
  size.
- Spare cells take 2.66 % of the placed cell area and 2.32 % of the cell area at the
  global route, against about 2 % (237 groups, run G1). Closing the strips beside the bank
  array and the second placement took the count from 270; the shape of the floorplan (the
  east region, three channels and the loader strip at a working reach of about 74 um) sets
  it near 220 to 230 groups, where 2 % of the placed cell area allows about 178 (run
  records *Spare cell share* and *Anchored placement*). The tree stage and the repair
  after it now pull cells back within the reach as detailed placement does, and the check
  passes after the tree; at run G3's global route 17 cells are beyond it, 11 of them in the
  northwest corner of the loader strip, by up to 18.7 um. Pulling in the global-route stage
  did not settle and cost setup (run G2), and was taken out.
- Of the mutants drawn for commit a1cb052, the bench now catches survivors 8 and 36;
  survivor 11 (a lane's negative y overflow sign stuck at 0) has no test, because no legal
  job that was searched reaches a y numerator overflow, and survivor 99 changes no defined
  behaviour (run record *Surviving mutants*). The `prio` check of priority independence
  compares two runs with each other, not with model vectors.
- The CI run of commit b23094c (`.ci/run` from a clean clone, empty `HOME`) passed in
  19 minutes, with 29 of 30 mutants caught and 99.19 % of lines and 98.03 % of branches
  covered; the later commits change only the README.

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
| `doc/` | specification, interface, design review |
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
then slew, capacitance, setup and hold repair on it, with only the changed nets routed again),
`make final` (database, DEF, netlist and GDS), `make skew` (insertion delay and skew of `CHECK_DB`), `make scan` (scan shift
through every chain of the final netlist), `make power-sources` (the IR-drop feed
points, written into signoff/trammel_gfs.power.toml from the final database) and
`make signoff`, which runs `signoff run signoff/trammel_gfs.toml` and then the own
checks: scan shift through every chain, the four-state start, insertion delay and
skew on the sign-off parasitics, and the starting floorplan, pin sides and spare
cells.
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
