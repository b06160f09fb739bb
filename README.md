# Trammel-GFS

Trammel-GFS is the perspective grid fitter and module sampler of a matrix-code
reader. It takes a located symbol's four corners and its 256 x 192 pixel region of
interest, fits a homography from the corners, refines it by least squares on the
timing-pattern edges, samples every module center with two lanes and sends the module
bits to the decoder over AXI4-Stream. It is one flat block in IHP SG13G2 with 16 SRAM
macros, clocked at 117.5 MHz.

<img src="doc/images/placement.png" width="420" alt="Placed Trammel-GFS">

The picture shows the placed design (grey-blue macros, cells coloured by unit where
their names keep it: solver blue, edge finder cyan, output packer magenta, loader
purple, arbiter red, lanes orange and yellow, spare cells white, unnamed logic grey).
Twelve pixel banks stand in two columns west of center, facing each other across three
channels, with the lanes, tile copies and solver memories to the east. It is drawn by
`make picture` (flow/picture.tcl and scripts/draw_placement.py) from the run of
runs/place_interpolation.rst.

## Status

The design is at the trial-netlist stage: the full-size RTL passes its testbench and
mutation tests, and is synthesized with scan flip-flops and clock gates and placed on
its floorplan. It is not routed and not signed off. The placement figures come from
commit 20c395e, and the lane rate from the bench run of the same commit, which CI
repeats on every landing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.51 ns at the slow corner | placed WNS -0.001 ns, TNS -0.001 ns, one endpoint (ideal clocks, placement parasitics) | runs/place_interpolation.rst |
| Lane rate | at least 0.75 modules a cycle | 1.000 (512 modules in 512 cycles) | bench run `workload` |
| Size | about 33,000 placed instances | 48,791 synthesized cells and 16 macros, 59,300 placed instances | runs/synth_first.rst |
| Outline | near 3:2 at 52 % starting utilization | 2,825 x 1,886 um core, 51.9 % | floorplan check |
| Spare cells | near 2 %, each kind within 80 um | 3.3 % of cell area, every kind within 80 um | floorplan check |
| Insertion delay, skew | 3.0 ns, 0.7 ns | not measured (no clock tree yet) | |
| Gate-level simulation | every bench run passes | all 11 runs pass on the synthesized netlist from 4 start states; final netlist not yet built | runs/gatesim_synth.rst |
| Hold | met at slow and fast | not measured (no clock tree yet) | |
| Static IR drop | within 3 % per rail | not measured | |
| DRC, LVS | clean | not run | |

## Open items

- The design is placed but not yet built to GDS. Clock tree, routing, parasitic
  extraction and the full sign-off in both modes are still to come, so
  `signoff run signoff/trammel_gfs.toml` does not pass yet.
- A global-route estimate of the placed design overflows by 21,604, most of it in the
  middle bank channel, where the placer pulls loader logic in from its west strip
  (runs/congestion_channels.rst). The floorplan needs a loader region or wider pin
  spread before any detailed route.
- Before the clock tree, hold misses by up to 0.71 ns at the data inputs of the
  normal-equation SRAM, whose hold time is 1.0 ns at the slow corner. Hold is
  repaired after the clock tree, where the arrivals are known.
- The placed instance count (59,300) is well above the plan's 33,000, because the
  lanes synthesize to about 12,900 cells each against 5,500 planned.
- The synthesized size is about 1.7 times the planned 28,500 cells, mostly in the
  lanes' reciprocal and products. `LANES` stays 2, because only two lanes give the
  16 macros, the 8 fetch slots and the revision B priority toggle. The specification
  corrects the planned size.
- `scripts/xcheck.sh` (the four-state Icarus check of the control outputs after
  reset) fails on the RTL, because Icarus Verilog 13 cannot compile several
  constructs the RTL uses. It has been seen to pass and fail on a reduced top only.
- `scripts/lint.sh` reports 31 Verilator warnings (unused bits, the depth of the
  latency assertion, and the per-column clock gates of the loader's tile registers),
  so it ends with LINT FAIL.
- Coverage is not yet measured.
- The CI run of commit fd76e58 (`make ci` from a clean clone, empty `HOME`) passed
  in 12 minutes: lock, design, bench and mutants passed, and the flow's checks and
  early sign-off passed on the placed database.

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
| `scripts/` | own checks: floorplan and scan, four-state simulation, lint, bench runner |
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

runs `signoff run signoff/trammel_gfs.toml --only lock,design,bench,mutants`, the
flow through global placement and spare cells with its checks (every endpoint
constrained, no constraint that matches nothing, legal macros, every supply pin
connected), the floorplan and scan check, and `signoff run --early` on the placed
database. `.ci/run` checks the tools and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make report` (slow-corner timing of the placed design) and `make picture`.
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
