Round and walk timing
=====================

Run RT1 measured the length of the solver's rounds and the workload walk with two and three lanes, in RTL
simulation of ``trammel_gfs``. These are the figures that the specification gives under *Data flow* (three lanes)
and *Solver* (round lengths). The RTL is that of commit dc0ce4961b5f5a4b7eef049b47459cbedd28019f, with rtl/
unchanged from it. The command was::

    scripts/round_timing.sh

The script builds ``tb/round_timing_tb.sv`` twice with Verilator 5.046 (4 jobs), once with ``LANES`` = 2 and once
with ``LANES`` = 3 on the top level, with the kit models of the SRAM macros and the clock gate as in
``scripts/bench.sh``. The builds took 15 and 17 s, and the whole script 37 s. Each job starts from a power-on
reset and runs one case of tests/cases through the ports, with the module stream always ready. The bench checks the
module rows, ``H0`` to ``H7``, ``EDGES`` and ``STATUS`` against the case. It takes every case whose ``REFINE`` is
above 0 and that walks, at two lanes and ``CTRL.PRIO`` 0. The prio case also runs under ``CTRL.PRIO`` 1, and the
workload case runs under both values at three lanes. You can run single cases with
``scripts/round_timing.sh workload rect``.

Bounds
------

The bench reads the state of the job sequencer (``u_solver.job_control.state``) in every ``clk`` cycle. Round 0
runs from the ``CORNER_FIT`` cycle to the last ``CORNER_WAIT`` cycle, in which the fit's done pulse arrives. A
refinement round runs from its ``ROUND_OPEN`` cycle to the ``ROUND_WAIT`` cycle that sees the fit end, both
included. It is split into sampling (``ROUND_OPEN`` to the end of ``SAMPLE_WAIT``) and the fit (``ROUND_FIT`` and
``ROUND_WAIT``). E is the edge finder's count in the ``ROUND_FIT`` cycle. The solver's own span, from its
``fit_start`` cycle to its ``fit_done`` cycle with both included, came out one cycle shorter than the sequencer's
figure in every round.

``WALK_CYCLES`` and ``CONFLICTS`` were read over AXI4-Lite after ``STATUS.DONE``. The bench's own count of the issue
span and of the conflict cycles in ``WALK_WAIT`` gave the same figures in every job. It also counts the grid indices
that each lane issues.

Results
-------

Some lines of the script's output, which keeps the figure lines in ``build/round_timing/figures.txt``::

    ROUND workload LANES 2 PRIO 0 ROUND 0 EDGES 0 CYCLES 2422 SAMPLE 0 FIT 2422 SOLVER 2421 CONFLICTS 0 EXCESS 2422
    ROUND workload LANES 2 PRIO 0 ROUND 1 EDGES 62 CYCLES 6999 SAMPLE 221 FIT 6778 SOLVER 6777 CONFLICTS 36 EXCESS 2535
    WALK workload LANES 2 PRIO 0 WALK_CYCLES 512 CONFLICTS 0 MODULES 1024 SHARES 512,512 BUSIEST_LANE 0 RATE 1.0000
    WALK workload LANES 3 PRIO 0 WALK_CYCLES 465 CONFLICTS 131 MODULES 1024 SHARES 352,352,320 BUSIEST_LANE 0 RATE 0.7570
    WALK workload LANES 3 PRIO 1 WALK_CYCLES 479 CONFLICTS 125 MODULES 1024 SHARES 352,352,320 BUSIEST_LANE 0 RATE 0.7349
    round_timing: PASS, 15 jobs measured

The workload walk with two and three lanes is given below. The rate is the busiest lane's module count over
``WALK_CYCLES``, as in run LR1, and the mean is 1,024 modules over the lane count and ``WALK_CYCLES``.

====== =========== =============== =========== ============= ============ =====
LANES  ``PRIO``    ``WALK_CYCLES`` CONFLICTS   modules       busiest rate mean
====== =========== =============== =========== ============= ============ =====
2      0           512             0           512, 512      1.000        1.000
3      0           465             131         352, 352, 320 0.757        0.734
3      1           479             125         352, 352, 320 0.735        0.713
====== =========== =============== =========== ============= ============ =====

Round 0 took 2,422 cycles in every job. The refinement rounds at two lanes were as follows, with the conflict cycles
counted during sampling. Rounds with the same figures share a row.

=============== ======= ====== ===== === ====== ======== ===== ========= =============
case            grid    PRIO   round E   cycles sampling fit   conflicts cycles - 72 E
=============== ======= ====== ===== === ====== ======== ===== ========= =============
workload        32 x 32 0      1, 2  62  6,999  221      6,778 36        2,535
refine          24 x 24 0      1, 2  46  5,807  181      5,626 36        2,495
refine          24 x 24 0      3     46  5,796  170      5,626 25        2,484
one_line        24 x 24 0      1, 2  23  4,144  174      3,970 29        2,488
few_edges       24 x 24 0      1, 2  2   2,629  171      2,458 29        2,485
edges_near      20 x 20 0      1, 2  38  5,194  144      5,050 19        2,458
edges_below     20 x 20 0      1     29  4,567  165      4,402 43        2,479
edges_below_row 20 x 20 0      1     31  4,704  158      4,546 33        2,472
outside_corner  20 x 20 0      1     38  5,193  143      5,050 18        2,457
outside_corner  20 x 20 0      2     38  5,192  142      5,050 17        2,456
prio            20 x 20 0      1, 2  38  5,185  135      5,050 10        2,449
prio            20 x 20 1      1     38  5,178  128      5,050 22        2,442
prio            20 x 20 1      2     38  5,175  125      5,050 17        2,439
rect            12 x 20 0      1, 2  30  4,609  135      4,474 18        2,449
flat_corner_26  26 x 26 0      1, 2  50  6,084  170      5,914 15        2,484
flat_corner_10  10 x 10 0      1, 2  18  3,690  80       3,610 5         2,394
=============== ======= ====== ===== === ====== ======== ===== ========= =============

At three lanes the workload rounds under ``CTRL.PRIO`` 0 were those of two lanes, because the third lane does not
sample in a refinement round. Under ``CTRL.PRIO`` 1 they took 6,972 and 6,968 cycles (2,508 and 2,504 over 72 E).

The fit took exactly 72 E + 2,314 cycles in all 25 refinement rounds, so the spread of a round lies in its
sampling. Sampling took 80 cycles on the 10 x 10 grid and 221 on the 32 x 32 grid, so it grows with the grid as well
as with the conflicts. A round therefore takes 72 E + 2,314 cycles plus its sampling, and cycles - 72 E came to
2,394 to 2,535. Twelve of the 25 rounds lie below 2,470, all on grids of 20 modules or fewer.

Against the specification
-------------------------

============================================= ================ ==============================================
figure                                        specification    run RT1
============================================= ================ ==============================================
workload walk, ``LANES`` = 2                  512 cycles       512, 0 conflict cycles
workload walk, ``LANES`` = 3                  532 cycles       465 (``PRIO`` 0), 479 (``PRIO`` 1)
conflict cycles, ``LANES`` = 3                284              131 (``PRIO`` 0), 125 (``PRIO`` 1)
round 0                                       2,420 cycles     2,422 (solver span 2,421)
refinement round, cycles - 72 E               2,470 to 2,550   2,394 to 2,535
refinement round with 32 edges                about 4,800      4,698 to 4,839 (4,618 + sampling)
============================================= ================ ==============================================

The two-lane walk agrees. The three-lane figures do not agree. Three lanes finish the workload walk sooner than two,
with fewer than half the stated conflict cycles. The busiest lane then issues 0.757 modules a cycle under ``CTRL.PRIO``
0, just above the 0.75 target, and 0.735 under ``CTRL.PRIO`` 1. So the statement that only ``LANES`` = 2 meets the
lane rate on the workload geometry holds under ``CTRL.PRIO`` 1 and for the mean rate, but not for the busiest lane
under ``CTRL.PRIO`` 0. Round 0 is 2 cycles longer than stated with these bounds. Every round on the grids of 24 to 32
modules lies inside the stated range of cycles - 72 E, and most rounds on grids of 20 modules or fewer fall below
it. No round had exactly 32 edges. With 32 edges and the sampling measured here a round would take 4,698 to 4,839
cycles, within about 2 % of 4,800.

Checks on the figures
---------------------

Each check of the bench was seen to fail on a bad input. Altered copies of the workload case were written to
build/round_timing/faults, which is not kept, and were run with
``ROUND_TIMING_CASES=build/round_timing/faults ROUND_TIMING_THREE_LANES= scripts/round_timing.sh`` and the names
below. The ``GRID`` fields outside 8 to 32 keep their old value in the register, and ``REFINE`` takes bits 1:0. The
script exited with status 1 and listed every job as ``bench failed``.

============================================= ==================================================================
input                                         bench output
============================================= ==================================================================
``GRID`` rows 6                               ``32 module beats, expected 6``
``GRID`` columns 40                           ``lanes issued 1024 grid indices, expected 1280``
``GRID`` rows 40                              ``watchdog: no verdict after 300000 clk cycles``
``REFINE`` 4                                  ``0 refinement rounds seen, REFINE 4``
bit 0 of row 3 flipped                        ``row 3: beat 0xfc98ddc7, expected 0xfc98ddc6``
``H0`` plus 1                                 ``H0 0x0809121a, expected 0x0809121b``
``EDGES`` 61                                  ``EDGES 62, expected 61``
``STATUS`` events 0x06                        ``STATUS 0x02, expected 0x06``
one pixel of the region changed               ``checksum.hex is missing or damaged``
the nonconvex case                            ``the case ends without a walk``
a name without a case                         ``nocase.txt is missing or short``
============================================= ==================================================================

The bench has no timeout of its own on a handshake or on ``STATUS.DONE``. The watchdog ends any run that hangs.

Not checked
-----------

- Revision B. Its priority toggle changes the conflicts of both the rounds and the walks.
- Gate-level netlists. Only the RTL was simulated.
- Three lanes on any geometry but the workload case.
- Back-pressure on the module stream, gaps in the pixel stream, and ``CTRL.PRIO`` written during a job.
- The accuracy figures of *Solver* on 200 random geometries.
- The script compares no figure with the specification. It fails only when a bench job fails.
- The cases flat_corner_10 and flat_corner_26 were in the work tree but not part of commit dc0ce49.

Run RT2
-------

Run RT2 ran the same script on commit c2d96b0, whose RTL has the flat-tile rule of the run record *Flat tiles judged
against the noise floor*, with the case walk_stall (the workload geometry, seed 20, ``REFINE`` = 0) added at three
lanes::

    ROUND_TIMING_THREE_LANES="workload walk_stall" scripts/round_timing.sh

All 18 jobs passed in 42 s. Every round and walk of run RT1 came out with the same figures, apart from
edges_below_row, whose scene now has glare over light modules on tile row 9. The new rows are these:

=============== ======= ====== ===== === ====== ======== ===== ========= =============
case            grid    PRIO   round E   cycles sampling fit   conflicts cycles - 72 E
=============== ======= ====== ===== === ====== ======== ===== ========= =============
edges_below_row 20 x 20 0      1     32  4,776  158      4,618 33        2,472
refine_noisy    18 x 18 0      1, 2  34  4,892  130      4,762 15        2,444
=============== ======= ====== ===== === ====== ======== ===== ========= =============

========== ======== =============== ========= ============= ============ =====
case       ``PRIO`` ``WALK_CYCLES`` CONFLICTS modules       busiest rate mean
========== ======== =============== ========= ============= ============ =====
walk_stall 0        465             133       352, 352, 320 0.757        0.734
walk_stall 1        484             145       352, 352, 320 0.727        0.705
========== ======== =============== ========= ============= ============ =====

Sampling therefore took 80 to 221 cycles over 13 cases, and a round 2,394 to 2,535 + 72 E cycles. These are the
cases' figures and not bounds: a grid smaller than 10 x 10 samples in fewer cycles, and a grid with more conflicts
among its timing samples in more. The three-lane walk of the workload geometry took 465 to 484 cycles over the two
symbols and both values of ``CTRL.PRIO``, where two lanes take 512, so the gain of a third lane depends on the
symbol's placement and fit. Walks of three lanes on other placements of that grid were not run.

Run RT3
-------

Run RT3 walked the workload grid (32 x 32 at 4.5 px, 20 degrees, 10 % keystone) at another placement, on the RTL
of commit a8d5da8. The case second_placement has the corners (91.734375, 6.1796875), (213.515625, 50.50390625),
(171.03125, 188.28515625) and (35.71484375, 139.03125), centred on (128, 96), with seed 1 and ``REFINE`` = 0. It was
written by ``write_case`` of model/write_cases.py into build/round_timing/placed, which is not kept, and run with::

    ROUND_TIMING_CASES=build/round_timing/placed ROUND_TIMING_THREE_LANES=second_placement \
      scripts/round_timing.sh second_placement

All 3 jobs passed in 35 s, with round 0 at 2,422 cycles in each::

    WALK second_placement LANES 2 PRIO 0 WALK_CYCLES 512 CONFLICTS 0 MODULES 1024 SHARES 512,512 BUSIEST_LANE 0 RATE 1.0000 BENCH_SPAN 512 BENCH_CONFLICTS 0
    WALK second_placement LANES 3 PRIO 0 WALK_CYCLES 465 CONFLICTS 146 MODULES 1024 SHARES 352,352,320 BUSIEST_LANE 0 RATE 0.7570 BENCH_SPAN 465 BENCH_CONFLICTS 146
    WALK second_placement LANES 3 PRIO 1 WALK_CYCLES 491 CONFLICTS 137 MODULES 1024 SHARES 352,352,320 BUSIEST_LANE 0 RATE 0.7169 BENCH_SPAN 491 BENCH_CONFLICTS 137

================ ====== ======== =============== ========= ============= ============ =====
case             LANES  ``PRIO`` ``WALK_CYCLES`` CONFLICTS modules       busiest rate mean
================ ====== ======== =============== ========= ============= ============ =====
second_placement 2      0        512             0         512, 512      1.000        1.000
second_placement 3      0        465             146       352, 352, 320 0.757        0.734
second_placement 3      1        491             137       352, 352, 320 0.717        0.695
================ ====== ======== =============== ========= ============= ============ =====

Three lanes finish this walk sooner than two as well. No three-lane walk of runs RT1 to RT3 took more than the 512
cycles of two lanes, and placements other than the workload case's and this one were not run.

Run RT4
-------

Run RT4 walked the same two inputs with revision B's RTL, on commit 95aa2b7. The case second_placement of run RT3
(the same four corners, seed 1, ``REFINE`` = 0) was written again by ``write_case`` of revision B's
model/write_cases.py (``make eco-sources`` puts it in build/eco) into a folder outside the tree, which is not kept.
Revision B's bench was run from build/eco, and revision A's from the tree, on that one case file::

    cd build/eco && ROUND_TIMING_CASES=PLACED ROUND_TIMING_THREE_LANES=second_placement \
      scripts/round_timing.sh second_placement
    cd build/eco && ROUND_TIMING_THREE_LANES="workload walk_stall" scripts/round_timing.sh workload walk_stall
    ROUND_TIMING_CASES=PLACED ROUND_TIMING_THREE_LANES=second_placement scripts/round_timing.sh second_placement

where PLACED is that folder. All 12 jobs passed; each run took 36 to 38 s. Revision A gave run RT3's three lines
exactly, so the case file is run RT3's input. Revision B's walks:

================ ====== ======== =============== ========= ============= =====
case             LANES  ``PRIO`` ``WALK_CYCLES`` CONFLICTS modules       rate
================ ====== ======== =============== ========= ============= =====
second_placement 2      0        512             0         512, 512      1.000
second_placement 3      0        532             284       352, 352, 320 0.662
second_placement 3      1        527             277       352, 352, 320 0.668
workload         2      0        512             0         512, 512      1.000
workload         3      0        522             291       352, 352, 320 0.674
workload         3      1        522             291       352, 352, 320 0.674
walk_stall       2      0        512             0         512, 512      1.000
walk_stall       3      0        520             287       352, 352, 320 0.677
walk_stall       3      1        499             236       352, 352, 320 0.705
================ ====== ======== =============== ========= ============= =====

In revision B every three-lane walk of these three took longer than the 512 cycles of two lanes, where revision A's
took 465 to 491 (runs RT2 and RT3). Of revision B's changes, the walk reads only the priority toggle, which moves
the lane ranked first; why that costs three lanes more conflict cycles was not traced further. The block is built
and ships with two lanes in both revisions, and their two-lane walks took 512 cycles in both.
