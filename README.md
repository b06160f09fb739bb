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

**The design is not signed off.** The last whole sign-off is run D1 (`make signoff` from a
clean checkout of commit fb6ddab, on the RTL before the timing change, run record
*Sign-off from a clean checkout*): **SIGNOFF FAIL**, with DRC, LVS, routing, IR drop,
gate-level simulation, equivalence, mutants and coverage passing and slack, electrical
limits and clocks open. The flow then estimated about half the extracted wire
capacitance; it now estimates with layer values fitted to the extraction (run record
*Fitted wire estimate*). No run of the current flow has been routed to the end or signed
off yet.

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
  east of it, on Metal2 (run record *Detailed route of the closure flow*). Its first
  antenna round stopped on DRT-0206 and lost the route; the stage now saves the route
  before the antenna rounds and places their diodes with every other cell locked.
- Revision B's two changes are patches on the frozen sources with their own testbench,
  model option and sign-off configuration (run record *Revision B bench*).

Run C3's global route is the best state of the current flow: setup -0.05 ns (one
endpoint, TNS -0.05 ns), hold +0.01 ns, recovery +4.03 ns, no overflow, no slew,
capacitance or fanout miss, and the floorplan check passes with every spare kind within
80 um of every cell. Its detailed route was started from commit 9703d16's stage and had
not ended at this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | Sign-off, routed and extracted: setup -6.98 ns (1,436 of 14,810 endpoints), recovery -2.04 ns; typical corner -0.28 ns on one endpoint. Current flow, global route: setup -0.05 ns on one endpoint (stall path), TNS -0.05 ns, recovery +4.03 ns | run D1, commit fb6ddab; run C3, commit 0c30d50 |
| Hold | met at slow and fast | Sign-off: -0.54 ns at the fast corner, -0.14 ns in shift. Current flow, global route: +0.01 ns | run D1; run C3 |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | Sign-off parasitics: latest 4.076 ns, skew 1.964 ns. Current flow: latest sink 3.38 ns on the global route; on the placement estimate 2.229 to 3.026 ns (skew 0.797 ns), `lite_clk` mean 0.63 ns after the `clk` mean before the chain trim | run D1; run C3 |
| Clock-pin slew | 150 ps | Sign-off: 193 ps at the typical corner. Current flow: no clock pin over 150 ps at the slow corner on the global route | run D1; runs C2 and C3 |
| Electrical | no slew, capacitance or fanout miss | Sign-off: 1,093 slew and 698 capacitance pins. Current flow: none on the global route | run D1; runs P1 and C3 |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles); revision B under alternating priority 1.000 | bench runs `workload` of revisions A and B |
| Size | about 33,000 placed instances | 56,488 synthesized cells and 16 macros; 70,103 instances placed and 74,979 at the global route; measured size by unit in the specification | run P1; run C3 |
| Outline | near 3:2 at 52 % starting utilization | 2,835.36 x 1,890.00 um core (fixed at RTL freeze), 51.99 % then, 53.4 % with the current RTL and flow | run D1; run C3 |
| Spare cells | near 2 %, each kind within 80 um | 243 groups, 2.35 % of the cell area at the global route, every kind within 80 um of every cell up to the global route (listed miss on the share) | runs P1 and C3 |
| Routability | no global-route overflow, clean route | Sign-off: clean route, no antenna fault. Current flow: global route 0 overflow; detailed route 17 violations after 20 passes, antenna round not completed | run D1; runs C3 and H1 |
| Static IR drop | within 3 % per rail | 0.25 % on VDD, 0.20 % on VSS at 81.2 mW (typical corner), fed at assumed chip strap crossings | run D1 |
| DRC, LVS | clean | `drc` and `lvs` pass (SRAM insides as the kit's black boxes; density not checked) | run D1 |
| Coverage | 90 % of lines and branches | 99.19 % of lines, 98.03 % of branches (`signoff` coverage check) | CI of commit b23094c |
| Scan | a pattern through every chain | 8 chains pass on the final netlist | run D1 |

<img src="doc/images/clock_tree.png" width="420" alt="Clock tree of run D1">

The clock tree of run D1 drawn over its layout by `make clock-picture`: trunk and H-tree
wires in red, from the clock pin at the south edge to 64 taps.

## Open items

- Nothing of the current flow is routed to the end or signed off; run D1's sign-off
  figures above are the last ones. Run C3's detailed route is the next step, then the
  extraction, the ECO stage and `make signoff` from a clean checkout.
- Setup on run C3's global route misses by 0.046 ns on one stall-path endpoint (a lane's
  request address through the crossbar's conflict compare to a hold-gate copy's enable).
  The clock-gate copies still take their clock from the tap's macro tree, about 1.0 ns
  before the registers behind them; no change of the gating level was made.
- The clock tree's latest sink reads 3.38 ns on run C3's global route against the 3.0 ns
  insertion limit, and its earliest sink lies 0.80 ns before its latest on the placement
  estimate against the 0.7 ns skew limit. The taps are reached between 0.96 and 2.80 ns,
  balancing buffers included. No extracted measurement of the current tree exists yet.
- The `lite_clk` chain trim was tried on run C3's tree database only; a whole tree run
  with it is pending.
- The detailed route took 2 h 02 min for its 20 passes in run H1 at 8 threads; its antenna
  rounds have not yet run with the new diode placement. A clean-checkout rebuild and
  sign-off is not yet measured against the 4.5 h aim. Heavier cuts east of the array
  (run R1) overflowed the global route.
- The ECO stage has not run on a routed database of the current flow.
- Spare cells take 2.35 % of the cell area at the global route against near 2 % (listed
  miss `spare_share`, three attempts made); the shape of the floorplan sets the count
  near 220 to 240 groups.
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- Revision B: the ECO script, its spare-cell map, the XOR and the `[frozen]` sign-off wait
  for a routed revision A; its sweep figures come from a cycle model that differs from
  the exact one by up to 0.025 (run record *Revision B bench*). It keeps the sticky
  bit in `u_regs.status[5]`, a register of revision A that no keep attribute holds.
- Of the mutants drawn for commit a1cb052, survivor 11 (a lane's negative y overflow
  sign stuck at 0) has no test, because no legal job that was searched reaches a y
  numerator overflow, and survivor 99 changes no defined behaviour (run record
  *Surviving mutants*).
- The CI run of this commit is recorded in the next one.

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
