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
2,835.36 x 1,890.00 um (commit fb6ddab; specification, Floorplan), and the outline is now a
locked goal on the die area. After the freeze the RTL changed once, for timing (commit
e195056, run record *Path shortening at placement*); every unit keeps its port behaviour
cycle for cycle. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

**The design is not signed off.** The last whole sign-off from a clean checkout is run D1
(commit fb6ddab, on the RTL before the timing change, run record *Sign-off from a clean
checkout*): **SIGNOFF FAIL**, with slack, electrical limits and clocks open. Run C3 is the
first layout of the current flow routed to the end: its detailed route ended clean, and
`signoff run` on it (routed database, no ECO, built by hand in a build folder of its own
rather than by `make signoff` from a clean checkout) gives **SIGNOFF FAIL** with 25 checks
passing: it fails slack
(setup -0.43 ns on 19 endpoints, hold -0.015 ns), electrical limits (one capacitance pin,
five scan inputs without a port buffer), antenna (one net at a ratio of 217 against 200)
and the record of figures, which still holds run D1's (run record *Detailed route of the
closure flow*). DRC and LVS pass. Its clock checks pass, so their pending row is removed.

The closure work of commits 9a0bc3b to this one acts on the causes that the global
routes of the current flow showed (figures on the global route's parasitics, slow and
fast corners together):

- The global-route stage repairs setup again after the antenna repair. In run G3 the
  fanout repair after the diodes had put single-strength buffers on the stall path, and
  setup read -2.20 ns (TNS -79.70 ns); run H1 reads -0.33 ns, and -0.05 ns once the
  reset ports' budget no longer counts `lite_clk`'s mean latency (run record *Repair
  order at the global route*).
- The placement plans a buffer tree for each reset net and gives each SRAM its own tie
  cells: recovery slack +3.90 ns against +0.10 ns, no slew, capacitance or fanout miss at
  the global route (run P1, run record *Reset trees and tie cells*; review findings C1
  and C2 on the trees are fixed).
- The clock tree keeps its leaves, taps and balancing chains beside their sinks in the
  bank array: hold on the global route +0.01 ns against -0.18 ns, bank clock pins within
  2.96 to 3.26 ns (run C3, run record *Clock branches through the bank array*). The
  `lite_clk` delay chain is trimmed on the legalized tree.
- Run H1's detailed route went from 43,293 to 17 violations in 20 passes (2 h 02 min at 8
  threads); 90 % of the violations after the second pass lie in the crossbar column and
  east of it, on Metal2. Its first antenna round moved cells to fit its diodes and stopped
  on DRT-0206. The stage now saves the route before the antenna rounds and places their
  diodes with every other cell locked; run C3's route then ended clean in 17 passes and
  three antenna rounds, 1 h 13 min at 12 threads (run record *Detailed route of the
  closure flow*).
- Revision B's two changes are patches on the frozen sources with their own testbench,
  model option and sign-off configuration (run record *Revision B bench*).

On the flow's own extraction run C3 reads setup -0.52 ns and hold -0.06 ns, and its clock
tree 3.167 ns of insertion and 1.003 ns of skew (run D1: 4.076 and 1.964 ns). The ECO
stage on it (242 new cells, 159 resized or moved, 823 nets routed again) brought setup to
+0.05 ns and hold to +0.08 ns on its repair estimate and routed clean; `signoff run` on
its slack, electrical, clock, antenna and routing checks reads setup -0.20 ns on 5
endpoints and hold -0.012 ns, clocks and antenna pass, but 42 clock trunk nets are left
open by the ECO's route, so the ECO result cannot stand.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | `signoff run`: setup -0.43 ns on 19 of 15,306 endpoints (TNS -2.61 ns), typical corner met. Run D1's sign-off: -6.98 ns | run C3, commits 0c30d50 and 9703d16; run D1 |
| Hold | met at slow and fast | `signoff run`: -0.015 ns at the fast corner (2 endpoints), -0.003 ns in shift (1) | run C3 |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | own script on the flow's extraction: latest 3.167 ns, skew 1.003 ns (one early tile memory); `lite_clk` mean 0.716 ns after the `clk` mean before the chain trim, 0.21 ns after it on run C4's global route (placement estimate) | runs C3 and C4 |
| Clock checks | clock-pin slew 150 ps, fanout 8, port skew | `signoff` clocks check passes | run C3 |
| Electrical | no slew, capacitance or fanout miss | `signoff run`: no slew miss, 1 pin at 309 fF against 300 fF, 5 scan inputs without a port buffer | run C3 |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles); revision B under alternating priority 1.000 | bench runs `workload` of revisions A and B |
| Size | about 33,000 placed instances | 56,488 synthesized cells and 16 macros; 70,103 instances placed, 74,979 at the global route; measured size by unit in the specification | runs P1 and C3 |
| Outline | near 3:2 at 52 % starting utilization | 2,835.36 x 1,890.00 um core (fixed at RTL freeze), 51.99 % then, 53.4 % with the current RTL and flow | runs D1 and C3 |
| Spare cells | near 2 %, each kind within 80 um | 243 groups, 2.35 % of the cell area at the global route, every kind within 80 um of every cell up to the global route (listed miss on the share) | runs P1 and C3 |
| Routability | no global-route overflow, clean route | global route 0 overflow; detailed route clean after 17 passes and three antenna rounds (1 h 13 min at 12 threads); `signoff` routing passes; one net at an antenna ratio of 217 | run C3 |
| Static IR drop | within 3 % per rail | `signoff` IR check passes | run C3 |
| DRC, LVS | clean | `drc` and `lvs` pass (SRAM insides as the kit's black boxes; density not checked) | run C3 |
| Equivalence, gate-level simulation | pass | `signoff` equiv, rtl and gatesim checks pass | run C3 |
| Coverage, mutants | 90 % of lines and branches | 99.19 % of lines, 98.03 % of branches; 29 of 30 mutants caught | CI of commit a298afe |
| Scan | a pattern through every chain | 8 chains pass on run D1's final netlist; not yet run on run C3's | run D1 |

<img src="doc/images/clock_tree.png" width="420" alt="Clock tree of run D1">

The clock tree of run D1 drawn over its layout by `make clock-picture`: trunk and H-tree
wires in red, from the clock pin at the south edge to 64 taps.

## Open items

- The design is not signed off: no `make signoff` from a clean checkout of the current
  flow has run (run D1's took 5 h 10 min; run C3's route stages took about 2 h 40 min
  by hand, so the 4.5 h aim looks in reach but is not measured).
- Setup on run C3's routed layout misses by 0.43 ns on 19 endpoints before any ECO. The
  stall path into the clock-gate copies is one family: the copies take their clock from
  their taps' macro trees, about 1.0 ns before the registers they gate, and no change of
  the gating level was made. A second balancing pass on the legalized tree brought the
  skew on the placement estimate from 0.80 to 0.21 ns but cost the stall path 0.18 ns
  (run C5), and was not kept.
- The clock tree reads 3.167 ns of insertion and 1.003 ns of skew on run C3's extraction,
  against 3.0 and 0.7 ns (listed `clock_skew`). The taps are reached between 0.90 and
  2.80 ns, balancing buffers included, and the trunk alone takes 0.90 ns.
- The ECO stage's route leaves the 42 clock trunk and H-tree nets (double-width rule) open
  (run C3's ECO); the stage must hold those nets or route them with their rule.
- One net breaks the antenna rule after the third antenna round (listed), and the antenna
  rounds' diodes take some nets past a fanout of 8, which the ECO's design repair splits.
- Five scan inputs meet the hold repair's delay cells with no port buffer between, and one
  pin reads 309 fF against 300 fF (listed `trammel_gfs:electrical`).
- The `lite_clk` chain trim and the changes after run C3 have not yet been routed.
- Spare cells take 2.35 % of the cell area at the global route against near 2 % (listed
  miss `spare_share`, three attempts made); the shape of the floorplan sets the count
  near 220 to 240 groups. The reach is not yet measured after the route and the ECO.
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- Revision B: the ECO script, its spare-cell map, the XOR and the `[frozen]` sign-off wait
  for a routed revision A; its sweep figures come from a cycle model that differs from
  the exact one by up to 0.025 (run record *Revision B bench*). It keeps the sticky bit in
  `u_regs.status[5]`, a register of revision A that no keep attribute holds.
- Of the mutants drawn for commit a1cb052, survivor 11 (a lane's negative y overflow
  sign stuck at 0) has no test, because no legal job that was searched reaches a y
  numerator overflow, and survivor 99 changes no defined behaviour (run record
  *Surviving mutants*).
- The CI run of commit a298afe (`.ci/run` from a clean clone, empty `HOME`) passed in
  15 minutes, with 29 of 30 mutants caught and 99.19 % of lines and 98.03 % of branches
  covered; the later commits change the README and run records only.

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
`make drc-map` draws a detailed route's violations over its layout and counts them by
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
