Lane rate through the ports
===========================

Run LR1 measured the lane rate of both revisions through the ports of ``trammel_gfs``, on geometries with and
without bank conflicts. The requirement is at least 0.75 modules a cycle per lane over a full grid walk, conflicts
included. The RTL is that of commit dc0ce49: revision A from rtl/, and revision B from build/eco/rtl, which
``make eco-sources`` writes by applying eco/rtl.patch. The commands were::

    make lane-rate
    make lane-rate-b

Each runs ``scripts/lane_rate.sh``, which writes the cases with ``python3 model/lane_rate_cases.py`` into
build/lane_rate/cases, builds ``tb/lane_rate_tb.sv`` with Verilator 5.046 (4 jobs) and walks every case once with
``CTRL.PRIO`` 0 and once with 1, from a power-on reset, with the module stream always ready. The bench checks every
module bit, the fitted homography and ``STATUS`` against the model, and reads ``WALK_CYCLES`` and ``CONFLICTS``.
The lane rate is the busier lane's module count over ``WALK_CYCLES``, and every grid here has an even row count,
so both lanes walk the same count. Revision A took 32 s and revision B 36 s, with builds of 12 and 13 s.

Geometries
----------

There are 21 geometries and 42 walks in each revision:

- the workload case of the main testbench (32 x 32 at 4.5 px, 20 degrees, 10 % keystone, ``REFINE`` 2)
- the 14 x 14 grid at 8.8 px and 25.25 degrees, where the walk order sweep found its worst case, centred in the
  region and moved by four sub-pixel offsets, (0, 0), (0.25, 0.75), (0.5, 0.5) and (0.75, 0.25) px, and by the
  sweep's four origin offsets (offsets 4 to 7)
- eight of the sweep's lowest-rate geometries of 10 to 22 modules, each at its worst origin offset, chosen by
  ``model/sweep.py`` under either rule: the worst of each module count, then the lowest of the rest that lie at
  least 1 px or 2 degrees away from those
- upright squares of 10, 12, 14 and 16 columns at 10 px, whose two lanes always read rows in different bank row
  phases, so no walk meets a conflict

Each walk starts from a core reset, and every walk but the workload's runs with ``REFINE`` 0, so revision B's
toggle is 0 when those walks start and ``CTRL.PRIO`` names the lane that wins their first conflict.

Results
-------

The script ends with the walks below 0.75 and exits with status 1 in both revisions. Revision A::

    turned14_offset5              0         144        46      98  0.681  below 0.75
    sweep10_12.1px_26deg          0          90        34      50  0.556  below 0.75
    lane_rate: worst sweep10_12.1px_26deg PRIO 0 at 0.5556

Revision B::

    turned14_offset4              0         186       195      98  0.527  below 0.75
    turned14_offset4              1         186       195      98  0.527  below 0.75
    lane_rate: worst turned14_offset4 PRIO 0 at 0.5269

The table gives the lower of the two ``CTRL.PRIO`` walks, as lane rate, ``WALK_CYCLES`` and ``CONFLICTS``.

============================== ======= ===================== =====================
geometry                       modules revision A            revision B
============================== ======= ===================== =====================
workload                       512     1.000 (512, 0)        1.000 (512, 0)
14 x 14, 8.8 px, offset 0      98      0.852 (115, 11)       0.891 (110, 8)
14 x 14, 8.8 px, offset 1      98      0.867 (113, 9)        0.899 (109, 17)
14 x 14, 8.8 px, offset 2      98      0.867 (113, 11)       0.875 (112, 35)
14 x 14, 8.8 px, offset 3      98      0.867 (113, 11)       0.838 (117, 45)
14 x 14, 8.8 px, offset 4      98      0.710 (138, 35)       0.527 (186, 195)
14 x 14, 8.8 px, offset 5      98      0.681 (144, 46)       0.710 (138, 69)
14 x 14, 8.8 px, offset 6      98      0.784 (125, 22)       0.766 (128, 67)
14 x 14, 8.8 px, offset 7      98      0.715 (137, 35)       0.527 (186, 195)
10 x 10, 12.1 px, 26 degrees   50      0.556 (90, 34)        0.685 (73, 33)
10 x 10, 14.5 px, 74 degrees   50      0.562 (89, 27)        0.746 (67, 11)
10 x 10, 13.5 px, 73 degrees   50      0.714 (70, 8)         0.562 (89, 72)
12 x 12, 10.5 px, 32 degrees   72      0.750 (96, 16)        0.576 (125, 113)
14 x 14, 8.7 px, 27.25 degrees 98      0.605 (162, 64)       0.544 (180, 183)
16 x 16, 8.55 px, 26 degrees   128     0.800 (160, 33)       0.598 (214, 178)
18 x 18, 7.5 px, 20 degrees    162     0.953 (170, 8)        0.740 (219, 119)
22 x 22, 8 px, 1 degree        242     0.786 (308, 66)       0.733 (330, 176)
square, 10 columns             50      0.794 (63, 0)         0.794 (63, 0)
square, 12 columns             72      0.889 (81, 0)         0.889 (81, 0)
square, 14 columns             98      0.933 (105, 0)        0.933 (105, 0)
square, 16 columns             128     0.992 (129, 0)        0.992 (129, 0)
============================== ======= ===================== =====================

============================== ===================== =====================
figure                         revision A            revision B
============================== ===================== =====================
walks below 0.75               11 of 42              20 of 42
worst walk                     0.556                 0.527
worst of the 14 x 14 at 8.8 px 0.681                 0.527
============================== ===================== =====================

The target is met on the workload geometry and on every conflict-free walk, and missed on geometries with
conflicts in both revisions. Alternating priority lifts some walks and lowers others. At offsets 4 and 7 the lanes
clash in almost every cycle, and with the winner alternating both lanes stall in turn, so the walk takes 186
cycles for 98 modules a lane.

Cause
-----

The twelve-bank interleave cannot serve both lanes in one cycle when their 2 x 2 fetches need different words of
the same banks. The two lanes walk neighbouring rows, and at some pitches and rotations their fetches keep falling
into the same banks, so one lane holds on many modules. Without conflicts the four-row reorder window alone
keeps the lanes below one module a cycle on square walks under 18 columns, because a lane cannot start row r + 4
before row r has been sent. The squares met no conflict, so their 63, 81, 105 and 129 cycles come from the window
alone. A
metal-only revision can change neither the interleave nor the window, so the miss stands in signoff/pending as
``lane_rate``.

Note that ``CONFLICTS`` can exceed ``WALK_CYCLES``. The last grid indices reach the arbiter in stage 10 after the
walk's last issue, and their conflicts are counted as well (195 against 186 at offsets 4 and 7 of revision B).

Checks on the figures
---------------------

A short Python session, not committed, replayed all 84 walks through the cycle model of revision B's model
(``arbiter.py``, fixed rule for revision A and alternating rule for revision B). It gave the same ``WALK_CYCLES``
and ``CONFLICTS`` as the bench on every walk. The sweep's own model, which chose the geometries, is not exact: it
gives 0.543 for the 10 x 10 grid at 12.1 px where the bench reads 0.556.

Each check of the script was seen to fail on a bad input in private runs. With 64 cycles expected for the
10-column square the script printed ``lane_rate: FAIL square10 PRIO 0: WALK_CYCLES 63, expected 64``. With one bit
of a row word of that case flipped between the case writing and the walks, the bench stopped with ``BENCH FAIL
square10: row 3: beat 0x0000020b, expected 0x0000020a`` and the script reported ``bench failed``. A case name
that is not listed gave ``no such case``. ``make lane-rate CASES="workload square10 square12 square14 square16"``
passes with status 0.

Not checked
-----------

- The sweep's shares of geometries below 0.75 (6,541 of 20,372 under either rule, 5,577 under alternating
  priority, worst 0.530) were not measured through the ports. They remain estimates of the sweep model.
- Back-pressure on the module stream, refinement rounds before the walk (except on the workload case), a toggle
  that starts a walk at 1, odd row counts, rectangular grids and keystone outside the workload case.
- Gate-level netlists. Only the RTL was simulated.
