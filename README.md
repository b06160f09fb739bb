# Trammel-GFS

Trammel-GFS is the perspective grid fitter and module sampler of a matrix-code
reader. It takes a located symbol's four corners and its 256 x 192 pixel region of
interest, fits a homography from the corners, refines it by least squares on the
timing-pattern edges, samples every module center with two lanes and sends the module
bits to the decoder over AXI4-Stream. It is one flat block in IHP SG13G2 with 16 SRAM
macros, clocked at 117.5 MHz.

<img src="doc/images/placement.png" width="420" alt="Placed Trammel-GFS">

The picture shows the placed design, every cell coloured by its unit: solver blue,
edge finder cyan, output packer magenta, loader purple, crossbar red, lanes orange
and yellow, the banks' own cells green, spare cells white, macros grey-blue. Twelve
pixel banks stand in two columns west of center, facing each other across three
channels, with the loader in the strip west of them, the crossbar in the column east
of them, and the lanes, tile copies and solver memories further east. It is drawn by
`make picture` (flow/picture.tcl and scripts/draw_placement.py) from the placement of
runs/channel_congestion.rst, with the 260 um west strip.

## Status

The design has a clock tree and has been through timing repair at both corners
(setup still 0.03 ns short), but it is not yet routed and not signed off. The RTL of
commit 688f1ed passes its testbench (12 runs), coverage and mutation tests, lint and
the four-state check; it adds the start command, the synchronized resets, the `tlast`
framing and the clock port skew of design review findings S1 to S4. The placement and
clock-tree figures come from the flow of commit cbdd910 on that RTL, with the 260 um
west strip; the scan shift comes from the same stages with the earlier 200 um strip
(commit 8b6c55c). The lane rate comes from the bench run of the
same RTL, which CI repeats on every landing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | after the clock tree and repair: WNS -0.03 ns, TNS -0.09 ns, both corners, estimated parasitics; placed WNS -0.20 ns with ideal clocks | runs/post_cts.rst (second run) |
| Hold | met at slow and fast | +0.04 ns after repair, both corners, estimated parasitics, 1,275 hold buffers | runs/post_cts.rst (second run) |
| Insertion delay, skew | at most 3.0 ns, 0.7 ns at the slow corner | `clk` 2.912 ns, skew 0.464 ns; `lite_clk` mean 0.172 ns from the `clk` mean (no derate, estimated parasitics) | runs/post_cts.rst (second run) |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles) | bench run `workload` |
| Size | about 33,000 placed instances | 50,071 synthesized cells and 16 macros, about 60,000 placed instances | runs/synth_units.rst |
| Outline | near 3:2 at 52 % starting utilization | 2,835 x 1,894 um core, 51.9 % | floorplan check |
| Spare cells | near 2 %, each kind within 80 um | 3.9 % of cell area, every kind within 80 um | floorplan check |
| Routability | no global-route overflow | estimate at placement 1,680 (from 21,604); global route after the clock tree 5,528, both with the 260 um west strip | runs/channel_congestion.rst |
| Coverage | 90 % of lines and branches | 98.97 % of lines, 97.55 % of branches (`signoff` coverage check) | CI |
| Scan | a pattern through every chain | 8 chains pass on the netlist after the clock tree and hold repair (200 um strip) | runs/post_cts.rst |
| Static IR drop | within 3 % per rail | not measured | |
| DRC, LVS | clean | not run | |

## Open items

- Routing, GDS and the full sign-off in both modes are still to come, so
  `signoff run signoff/trammel_gfs.toml` does not pass yet and `signoff/pending` is
  not written. The global-route, detailed-route and final-view stages exist
  (flow/global_route.tcl, flow/detail_route.tcl, flow/final.tcl); the detailed-route
  and final-view stages have not yet run.
- The global route after the clock tree still overflows by 5,528 (5,678 with the
  earlier 200 um strip), against a congestion estimate of 1,680 at placement; with
  the 200 um strip the overflow lay where the loader's nets leave the west strip
  (runs/channel_congestion.rst). Detailed routing has not started.
- The plan's placed clock trunk is set aside: with the gated nets as separate roots
  it gave 1.44 ns of skew and 3.1 ns of insertion (runs/cts_trunk.rst). The tree is
  built from the clock port instead.
- The placed instance count (about 60,000 before routing) is well above the plan's
  33,000, because the lanes synthesize to about 12,800 cells each against 5,500
  planned. `LANES` stays 2, because only two lanes give the 16 macros, the 8 fetch
  slots and the revision B priority toggle. The specification corrects the planned
  size.
- Spare cells take 3.9 % of the cell area against the target of about 2 %, because
  the 80 um reach sets their number.
- Two mutants survive the bench; neither changes a behaviour that the specification
  defines (runs/mutant_survivors.rst). The `prio` check of priority independence
  compares two runs with each other, not with model vectors.
- RTL freeze is not declared, and the outline is not yet fixed.
- The CI run of commit cbdd910 (`make ci` from a clean clone, empty `HOME`) passed
  in 12 minutes: lock, design, bench, coverage and mutants passed, and the flow's
  checks, the floorplan check and early sign-off passed on the placed database.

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
through every chain of the final netlist) and `make signoff`.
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
