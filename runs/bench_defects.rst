Bench tests of the flat tiles, the lite reset and WALK_CYCLES
=============================================================

Commit fb20420 changed three things in revision A's RTL. A tile whose maximum less minimum is below 32 takes the
region's minimum plus maximum pixel as its threshold. ``CTRL``, ``GRID`` and ``REFINE`` reach the core through two
``clk`` flip-flops, and the pixel and corner readies fall from the ``lite_rst_n`` request on. ``WALK_CYCLES``
saturates at 65,535. The testbench got a test for each change, and each test was run on the RTL of commit
7da41f7, before the change, and of commit fb20420. No RTL was changed for them.

The sign-off tool allows twelve bench runs, so the three tests join existing runs, and ``+test`` takes a
comma-separated list: ``refine,flat_tiles``, ``backpressure,walk_cycles`` and ``reset_lite,lite_drop``. You can run
a test alone with ``bash scripts/bench.sh flat_tiles``, and ``+case=NAME`` on the bench binary picks one of its
cases.

Tests
-----

``flat_tiles`` runs five cases that ``python3 model/write_cases.py`` writes. ``flat_8``, ``flat_10`` and
``flat_12`` are clean symbols 168 px wide (8 x 8 at 21 px, 10 x 10 at 16.8 px, 12 x 12 at 14 px) turned by at most
1.5 degrees, dark 40 on light 210 up to the region's edges, without noise, with exact corners and ``REFINE`` = 0.
``flat_corner_10`` (7 px) and ``flat_corner_26`` (5 px) stand upright in a quiet zone of 215, with noise of sigma 3
clipped to 6 levels and ``REFINE`` = 2. Each is placed so that one tile holds only its light top-right module and
quiet zone. write_cases raises an error if the model reads any module of these cases otherwise than drawn, so their
vector rows are the drawn symbols. With the tile's own midpoint in the model it raised on all five:

::

    raised: flat_8: the model reads 9 of 64 modules otherwise than drawn
    raised: flat_corner_10: the model reads 1 of 100 modules otherwise than drawn

``lite_drop`` asserts ``lite_rst_n`` at the falling ``clk`` edge before a ``lite_clk`` edge N, the first edge that
samples it low. The request follows at N + 2. After each case the bench runs the tiny job on its own settings,
``START``, corner word and region, and compares it with its vectors.

=============== =================================================================================================
case            what happens around the reset
=============== =================================================================================================
``start``       ``ENABLE`` set, a corner word waiting, ``CTRL`` = ``ENABLE | START`` taken at edge N
``enable``      ``ENABLE`` clear, a region waiting, ``CTRL`` = ``ENABLE`` taken at edge N
``late_corner`` ``START`` pending, a corner word offered so that edge N + 3 first samples it
``late_region`` ``ENABLE`` set, a region offered so that edge N + 3 first samples it
``grid``        ``START`` confirmed for the tiny job, ``GRID`` = 16 x 16 taken at edge N, the word taken at N + 1
``refine``      the same with ``REFINE`` = 3
``prio``        a prio job with ``PRIO`` 0 started, ``CTRL`` = ``ENABLE | PRIO`` taken at edge N, and the whole
                walk under the reset
=============== =================================================================================================

In the first four cases nothing may be taken. In ``grid`` and ``refine`` the job must run on the settings confirmed
with ``START``. A core reset before each prio job starts the arbiter from the same state, so the comparison holds
in revision B as well.

``walk_cycles`` runs ``walk_stall``, a 32 x 32 grid at 4.5 px, 20 degrees and 10 % keystone with ``REFINE`` = 0,
first with the sink always ready and then with ``m_axis_mod_tready`` low from the third cycle after the first beat
appears, for 1,000, 65,000 and 70,000 cycles. The free walk meets no conflict and both lanes issue in step, so its
span is the stream's length from the first beat to the ``tlast`` beat plus 31, and the bench checks ``WALK_CYCLES``
against that. A stall holds the walk where the window is full and releases it the same way whatever its length, so
two stalled walks differ in span exactly as their streams differ in length. The bench takes the span of each long
stall from the 1,000-cycle one and requires the exact value below 65,536 and 65,535 above it.

Before and after
----------------

The bench was built from the same tb/, model/ and tests/cases/ against each commit's RTL: in a worktree of commit
7da41f7 with ``bash scripts/bench.sh flat_tiles lite_drop walk_cycles`` and each case with ``+case=NAME``, and in
the work tree on commit fb20420 (Verilator 5.046, four cores).

::

    BENCH FAIL flat_tiles: flat_8: 9 of 64 modules read otherwise than drawn (clk cycle 8678)
    BENCH FAIL lite_drop: corner word taken at clk edge 63, 2 edges after the first edge of lite_rst_n, with a CTRL write of ENABLE | START dropped and a corner word waiting (clk cycle 108)
    BENCH FAIL walk_cycles: walk_stall: WALK_CYCLES 96 below the lane limit (clk cycle 172976)
    0 passed, 3 failed

================== ======================================================== ====================================
test and case      commit 7da41f7                                           commit fb20420
================== ======================================================== ====================================
``flat_8``         9 of 64 modules wrong (rows 0, 1, 2, 6 and 7)            as drawn
``flat_10``        2 of 100 modules wrong                                   as drawn
``flat_12``        6 of 144 modules wrong                                   as drawn
``flat_corner_10`` row 0 reads 0x00000355, drawn 0x00000155                 as drawn, H as the model
``flat_corner_26`` row 0 reads 0x03555555, drawn 0x01555555                 as drawn, H as the model
``start``          corner word taken at edge N + 2                          nothing taken, job B passes
``enable``         2 pixel beats taken from edge N + 3                      nothing taken, job B passes
``late_corner``    corner word taken at edge N + 3                          nothing taken, job B passes
``late_region``    2 pixel beats taken from edge N + 3                      nothing taken, job B passes
``grid``           the tiny job sent 16 beats, expected 8                   8 rows as the vectors
``refine``         8 of the H registers differ (EDGES 14, model 0)          H as the vectors
``prio``           ``CONFLICTS`` 23, that of ``PRIO`` 1 (3 with ``PRIO`` 0) ``CONFLICTS`` 3, ``WALK_CYCLES`` 203
stall of 65,000    ``WALK_CYCLES`` 65,499, as the bench derives             65,499
stall of 70,000    ``WALK_CYCLES`` 96 after a walk of 70,499 cycles         65,535
================== ======================================================== ====================================

On commit fb20420 all twelve runs of ``bash scripts/bench.sh`` passed in 33.8 s together on a loaded machine
(``refine,flat_tiles`` 2.0 s, ``backpressure,walk_cycles`` 5.2 s, ``reset_lite,lite_drop`` 7.1 s). The free walk
gave ``WALK_CYCLES`` 512 for a stream of 481 cycles, and the stalled walks 1,499, 65,499 and 65,535, each with 31
conflicts that the free walk does not meet.

Revision B
----------

``eco/tb.patch`` and ``eco/model.patch`` apply to the changed files (the model patch with fuzz 1 on the import
lines), so neither was regenerated. ``make cases-b`` wrote the ``_b`` vectors of the new cases and left every other
file in tests/cases/ unchanged. ``make bench-b`` passed all twelve runs in 49.5 s on the loaded machine. Under
alternating priority the prio walk under ``lite_rst_n`` read 37 conflicts and 217 cycles, the figures of lane 0
winning first, and the stalled walks read 1,472, 65,472 and 65,535.

Unit benches
------------

The unit benches now connect the new ports. The lane bench drives ``region_level`` from the image, and two new cases
(``grid_flat``, ``timing_flat``) walk blocks of 45 and 205 with a little noise, where 90 of the 192 tiles are
flat. The loader bench checks ``region_level`` against its tile vectors at every job and raises ``lite_hold`` for
one to six cycles at random, with both readies required low in every such cycle. The register bench writes
``CTRL``, ``GRID`` and ``REFINE`` at each of the first three edges of a lite reset and requires the reset values at
the core outputs outside the hold, and ``ENABLE``, ``START`` and ``PRIO`` low in it. Its ``PRIO`` and configuration
checks now wait for the two flip-flops.

``tb/unit/run_lane.sh``, ``run_loader.sh``, ``run_top_units.sh``, ``run_edge.sh`` and ``run_solver.sh`` passed.
Each new check was seen to fail on a bad design in private copies:

=============================================== =========================================================
bad design                                      result
=============================================== =========================================================
lane bench, ``region_level`` 0 in ``grid_flat`` ``FAIL lane bench, 2 lanes``: outputs with threshold 0
                                                where the model gives 250
loader without ``lite_hold`` on its pixel ready 3,956 cycles with a ready high under ``lite_hold``
the same loader without the restart at beat 0   ``region 1: region level 255, model 0 + 242``
register bench on commit 7da41f7's ``tg_regs``  the dropped ``ENABLE``, ``START``, ``PRIO``, ``GRID`` and
                                                ``REFINE`` at the core outputs before the hold, and
                                                ``PRIO`` 1 in it
=============================================== =========================================================

Sign-off
--------

``signoff run signoff/trammel_gfs.toml --only bench,coverage --out build/so_tb -j 4`` on commit fb20420 with these
files passed both checks, with a detailed route of twelve threads running beside it:

::

    PASS  bench        16 of 16 items passed, 2192 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 2192 s

Line coverage came to 99.195 % (2,218 of 2,236) and branch coverage to 98.192 % (706 of 719). The changed RTL is
covered, the saturating load of ``WALK_CYCLES`` included. The lines and branches left out lie in the edge finder,
the projection, the walker, the solver, and the state-machine default and one else branch of ``tg_job_control``,
none of them changed by commit fb20420. No coverage run was made on the bench without the new tests, so the change
in coverage is not known.

What was not checked
--------------------

The new runs were not simulated on a netlist, and mutants were not run. Revision B's bench was run on commit
fb20420's RTL with its patch, not on commit 7da41f7's. The flat-tile rule was tested on the five cases above and the
two unit cases alone. How often noisy symbols at 8 to 20 px misread under either rule was not measured.
