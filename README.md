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
solver memories further east. It is drawn by `make picture` (flow/picture.tcl and
scripts/draw_placement.py). The right picture is the routed layout's GDS, Metal2 to
TopMetal1, drawn with KLayout. Both come from run C3 of run record *First full pass*.

## Status

The design has been through the whole flow to GDS once and through a whole
sign-off run, which does not pass: `signoff run signoff/trammel_gfs.toml` fails on
timing, clocks, electrical limits and antennas (22 checks pass, DRC and LVS among
them), and every miss is listed in signoff/pending. The layout figures below come from run C3 of
run record *First full pass*: the RTL of commit 5fae8f3 and the flow of commit 4d98015,
with the detailed-route fix of commit 30622ac, run stage by stage. The bench fix and
the interface list of commit 3ad2bdd were checked on that run's netlists and layout
by the `gatesim` and `structure` checks alone. RTL freeze is not declared.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | routed and extracted: setup -6.75 ns (1,661 of 14,700 endpoints), recovery -3.04 ns (reset tree); typical corner -0.24 ns | run record *First full pass*, run C3 |
| Hold | met at slow and fast | -0.69 ns at the fast corner, 674 endpoints | run record *First full pass*, run C3 |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | `clk` 5.131 ns, skew 1.595 ns; `lite_clk` 3.709 ns (extracted, no derate) | run record *First full pass*, run C3 |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles) | bench run `workload` |
| Size | about 33,000 placed instances | 50,071 synthesized cells and 16 macros, about 65,000 placed instances before fill | run record *Synthesis by unit* |
| Outline | near 3:2 at 52 % starting utilization | 2,835 x 1,890 um core, 52.0 % | floorplan check |
| Spare cells | near 2 %, each kind within 80 um | 3.1 % of cell area (243 groups), every kind within 80 um | run record *Spare cell share*, floorplan check |
| Routability | no global-route overflow, clean route | global route 0 overflow; detailed route 0 violations after 21 iterations; `signoff` routing passes | run records *Global route without overflow* and *First full pass* |
| Static IR drop | within 3 % per rail | 0.43 % on VDD, 0.27 % on VSS at 80.5 mW (typical corner), fed at assumed chip strap crossings | run record *First full pass*, run C3 |
| DRC, LVS | clean | both pass (the kit's decks, SRAM insides as the kit's black boxes; density not checked) | run record *First full pass*, run C3 |
| Coverage | 90 % of lines and branches | 98.97 % of lines, 97.55 % of branches (`signoff` coverage check) | CI |
| Scan | a pattern through every chain | 8 chains pass on the final netlist | run record *First full pass*, run C3 |

## Open items

- Timing is far from closed on the routed design. The worst setup paths run from the
  crossbar's select registers to its slot registers and from the bank capture
  registers, whose read-data nets reach the crossbar column with up to 720 fF; the
  reset tree misses recovery by 3.04 ns, and hold misses by up to 0.69 ns. The run
  C3 had no repair on the global route's parasitics; the flow now has it (commit
  30622ac), and its first routed run (C3r) is recorded in run record *First full pass*.
- The clock tree built from the southwest port reaches 5.1 ns of insertion and 1.6 ns
  of skew once routed round the banks; the plan's trunk is set aside
  (run record *Clock tree with a placed trunk*), and the tree needs a new structure.
- 89 nets break an antenna rule after detailed routing. The detailed-route stage now
  repairs antennas after the route too (commit 93bd51d); one such round on a copy of
  the routed database left 6 nets, and no run of the flow has used it yet.
- The lanes' accumulator adders and pixel interpolation are the deepest logic paths,
  and need RTL restructuring before RTL freeze.
- The chip's TopMetal2 pitch is not known, so the IR-drop feed points assume straps
  every 150 um for each rail (specification, power and clock distribution).
- The placed instance count (about 65,000 before fill) is well above the plan's
  33,000, because the lanes synthesize to about 12,800 cells each against 5,500
  planned. `LANES` stays 2, because only two lanes give the 16 macros, the 8 fetch
  slots and the revision B priority toggle. The specification corrects the planned
  size.
- Spare cells take 3.1 % of the cell area against about 2 %: with the 80 um reach,
  about 160 groups would be needed for 2 %, and the cell area needs more
  (run record *Spare cell share*).
- Three mutants survive the bench; none changes a behaviour that the specification
  defines (run record *Surviving mutants*). The `prio` check of priority independence
  compares two runs with each other, not with model vectors.
- RTL freeze is not declared, and the outline is not yet fixed.
- The CI run of commit 730208e (`make ci` from a clean clone, empty `HOME`) passed
  in 10 minutes; the spare-cell check there placed the same 243 groups as run C3.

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
| `scripts/` | own checks: floorplan and scan, four-state simulation, lint, clock skew, scan shift, bench runner, GDS stream-out |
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
`make report` (slow-corner timing of the placed design), `make picture`,
`make congestion` (global-route estimate), `make cts`, `make post-cts`,
`make global-route`, `make detail-route`, `make final` (database, DEF, netlist and
GDS), `make skew` (insertion delay and skew of `CHECK_DB`), `make scan` (scan shift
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
