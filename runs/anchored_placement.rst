Anchored placement
==================

Run F1 (record *Path shortening at placement*) placed about 3,000 cells of lane 0 in the strip north of the bank
array and 3,000 of lane 1 in the strip south of it, 1,000 to 1,700 um from the rest of their lanes, and its spare
stage needed 270 groups, 3.0 % of the placed cell area, against a target near 2 %. This record covers the cause
of both, the placement changes that followed, and run G1: the flow from the floorplan to the placement report on
the synthesized netlist of commit e195056, with the changed placement scripts, in a build folder of its own at 4
threads.

Where the spare groups stood
----------------------------

A script counted the placed cells and the spare groups of run F3 (the same placement flow as run F1) by region
around the bank array:

=============================== ======== =============
region                          cells    spare groups
=============================== ======== =============
loader strip, west of the array 4,610    31
inside the array (channels)     4,537    75
strip north of the array        3,352    13
strip south of the array        3,626    15
east of the array               53,357   136
=============================== ======== =============

The north strip held 2,974 cells of lane 0 and the south strip 3,006 of lane 1, with their repair buffers. The east
region needs about as many groups as a hexagonal cover of its area at the groups' working reach would (136), and
the channels, about 146 um tall between the macro halos, need two staggered rows of groups each. The strips held
28 groups for cells that belong east of the array.

Cause
-----

The global placer places every cell at once, with the crossbar and the loader drawn toward the middle of the twelve
banks they serve. The lanes' logic that reads the crossbar's slot registers is placed beside them. The placement
stage then spreads the crossbar over its column and the loader over its strip, but leaves the lanes' cells where
they were. In run F1 the crossbar's slot registers ended at the two ends of its column, and the lanes' blend logic
filled the strips beside them.

Closing the strips alone did not cure it. With placement blockages over both strips and the same single
placement, the spare stage needed 240 groups, but 1,878 cells of lane 1 and 648 of lane 0 now stood in the loader
strip, 1,700 um from their lanes; that trial was stopped before detailed placement.

Fix
---

- The floorplan stage puts a placement blockage over the strips north and south of the bank array, across the
  array's width. The loader strip and the crossbar column keep their full height.
- The placement stage holds the cells it has moved (the loader, the crossbar and each bank's own cells) FIRM in
  their areas and places the other cells again with the channels closed, so the lanes' logic gathers at the
  crossbar column.
- The spare stage's site test now also refuses a site under a placement blockage. The rows run on under the gap
  between the bank columns, and two groups had been put there; detailed placement then moved their cells up to
  55 um apart, and the floorplan check failed with a cell 100 um from its nearest NAND2.
- Detailed placement holds the spare groups in place while it legalizes the repairs' buffers.
- ``SPARE_REACH`` and ``SPARE_LIMIT`` are 79 and 80 um, the full reach, since the groups no longer move. On run
  F3's global placement this alone gave 262 groups in place of 270.

Figures
-------

Run F1 at 7 threads, run G1 at 4. Timing at the slow corner with ideal clocks and the fitted placement estimate
(``make report``); the share is the spare cells' area over the area of all standard cells in the placed database.

====================================== ================ ================
figure                                 run F1           run G1
====================================== ================ ================
worst setup slack                      -0.264 ns        0.00 ns
total negative setup slack             -0.27 ns         0.00 ns
failing setup endpoints                2                0
worst hold slack (ideal clocks)        -0.67 ns         -0.67 ns
standard-cell area                     1,042,547 um2    1,035,745 um2
spare groups                           270              237
spare cell area                        31,347 um2       27,524 um2
spare share of the cell area           3.0 %            2.66 %
spare groups: loader strip             31               30
spare groups: channels                 75               69
spare groups: north and south strips   28               0
spare groups: east of the array        136              138
lane cells north or south of the array 5,980            0
====================================== ================ ================

The floorplan check on run G1's placement::

   PASS spares: 237 groups, every kind within 80 um of every cell, 2.7% of the cell area

and every other item of the check passed. A trial with the second placement but before the spare stage's blockage
test read -0.01 ns (2 endpoints) and placed 245 groups, two of them in the column gap.

Open points
-----------

The share stays above 2 %. A group of the seven kinds takes 116.1 um2, of which the scan flip-flop is 63.5, so 2 %
of run G1's cell area allows about 178 groups. An estimate of what the floorplan's shape needs, at the groups'
working reach of about 74 um (79 um less the 4.6 um spread of a group): the east region, 977 x 1,890 um less its
four macros, takes 120 to 130 groups on a perfect hexagonal cover; each of the three channels, about 1,570 um long
and 146 um tall, two staggered rows at about 129 um, some 24 groups; the loader strip, two columns at about
114 um, some 30. That is 220 to 230 groups, against the stage's 237. An offline trial of other covers on the cells
of the 245-group trial, under a stricter test (cells binned to 4 um, the reach cut by the bin's half diagonal),
gave 272 groups greedy by gain and 253 to 259 with hexagonal lattices as seeds, each after a pass that merges
neighbouring pairs; it is not comparable with the stage's count under its own test, and shows no cover that would
bring the count near 178.

The clock tree and the repairs after it added 13 % to the cell area in run F1, so the share of the finished
design's cell area is expected near 2.35 %; the section below has the measured figures.

After the tree and on the global route
--------------------------------------

Run G1 went on from its placement through ``make global-route`` at 4 threads. Its first global route stopped on
``ODB-0373``: the antenna repair tried to put a diode on ``lane[1].u_lane.outside``, one of the nets kept for
revision B, which are dont_touch. The repair now lifts the flag on the kept nets while it runs (commit e68499c,
``flow/antennas.tcl``), and the global-route script of that commit was run again by hand on the same database.

========================================== ================== ==================
figure                                     run F3             run G1
========================================== ================== ==================
clock latest and earliest sink             3.078, 2.580 ns    3.036, 2.474 ns
setup after the tree (slow)                +0.01 ns           -0.16 ns, TNS -0.16
hold after the tree                        +0.07 ns           +0.01 ns
global route, setup before repair          -2.53 ns           -3.93 ns, TNS -477.44
global route, setup after repair           -1.64 ns, TNS -723 -1.89 ns, TNS -36.69
global route, hold                         -0.76 ns           -0.32 ns
global-route overflow                      0                  0
instances at the global route              about 74,600       74,051
========================================== ================== ==================

Run F3's tree figures are from its own stage logs. Failing setup endpoints on run G1's global route,
grouped by start and end register (a script on the global-route database, slow and fast corners, both lanes
together):

================================================================= ========== =========
path family                                                       endpoints  worst ns
================================================================= ========== =========
lane ``request_addr`` to the lane's ``u_hold_gate`` copies         8          -1.893
lane ``request_slot_valid`` to the ``u_hold_gate`` copies          5          -0.906
``u_loader.load_wdata`` to ``u_loader.span_min``                   8          -0.786
lane ``request_addr`` to the ``u_line_gate`` copies                4          -0.612
lane ``request_slot_valid`` to ``u_solver.conflict_count``         1          -0.574
lane ``request_addr`` to the ``u_accumulate_gate`` copies          4          -0.561
``u_loader.load_wdata`` to ``u_loader.span_max``                   8          -0.482
lane ``request_addr`` to ``u_solver.conflict_count``               7          -0.448
================================================================= ========== =========

The misses are now almost all the stall path: a lane's request address, through the crossbar's conflict compare,
to the enables of the lane's clock-gate copies. On the worst path the copy's clock pin arrives at 2.00 ns and the
launching register's at 3.03 ns, so the copy's early clock takes 1.0 ns of the period; the request register drives
0.354 pF at 1.13 ns of slew, and two single-strength buffers from the placement's fanout repair drive 0.12 and
0.16 pF at 0.76 and 0.97 ns. The reset's release to the slot registers and the lanes' bank pick, run F2's worst
families, no longer fail.

The floorplan check on run G1's database after the tree failed its spare item: the tree's legalization had moved 22
cells (clock buffers and loader cells beside the loader strip, two clock buffers east of the solver) beyond 80 um
from some kind, by up to 23 um. The check passes on the placement only, so every stage that legalizes now pulls
such cells back as detailed placement does (``flow/spare_reach.tcl``: the clock tree, the repair after it and the
global route's repairs), with the spare groups held in place. Run again on run G1's placement, the clock tree moved
303 cells in four rounds and the repair after it 10 in three, and the floorplan check on the repaired database
reads::

   PASS spares: 237 groups, every kind within 80 um of every cell, 2.4% of the cell area

with setup -0.16 ns (TNS -0.19 ns) and hold +0.01 ns after the repair, as before. At run G1's global route the 237
groups are 2.32 % of the cell area, antenna diodes counted.

Runs G2 and G3: the reach through the tree and the global route
----------------------------------------------------------------

Run G2 took run G1's placement through the clock tree, the repair after it and the global route of commit f949643 at
4 threads, the stage scripts run by hand on copies of the database. Besides the pulls, the tree stage of that
commit splits every clock net over the kit's fanout limit of 8 (``CLOCK_FANOUT_LIMIT``): it added 4 buffers below
the loader clock-gate root that had driven 32, and no clock net is over 8 after the tree.

============================================ ================ ================
figure                                       run G1           run G2
============================================ ================ ================
clock latest and earliest sink               3.036, 2.474 ns  3.034, 2.474 ns
cells pulled into reach by the tree stage    none             257, 39, 6, 2, 0
cells pulled by the repair after the tree    none             6, 3, 1, 0
setup after the tree                         -0.16 ns         -0.16 ns
hold after the tree                          +0.01 ns         +0.06 ns
floorplan check's spare item after the tree  fails (103 um)   passes, 2.4 %
global route, setup after repair             -1.89 ns         -3.02 ns
global route, TNS                            -36.69 ns        -144.63 ns
global route, hold                           -0.32 ns         -0.31 ns
floorplan check's spare item at the route    not run          fails (95 um)
============================================ ================ ================

The pulls in the global-route stage did not settle: after the antenna repair's diodes, the five rounds moved 79,
44, 30, 22 and 13 cells, and the check still found loader cells, antenna diodes and one spare inverter in the
northwest corner of the loader strip up to 95 um from a NAND2. The antenna repair legalizes its diodes itself, with
the spare groups free. The worst path on run G2's route is the same stall path, now with a single-strength buffer
at 1.84 ns of slew on the request's fanout: the pulls run after the slew repair, and a moved cell's net is not
repaired again. The global-route stage therefore no longer pulls (the tree and the repair after it still do), and
run G3 is run G2's tree with the global route of the changed script (commit a1d6db3).

Run G3, with the same tree and repair as run G2 and the global route without pulls, read -2.20 ns of setup (TNS
-79.70 ns, 54 failing families, all but the loader's ``span_min`` and ``span_max`` on the same stall path) and
-0.31 ns of hold, with no overflow and 74,134 instances; the 237 groups are 2.32 % of its cell area. Before its
repair it read -3.32 ns, as run G2 did, so the repair's outcome on the stall path, not the tree, sets the spread
between runs G1 (-1.89 ns) and G3. Its floorplan check still fails the spare item: 17 cells lie beyond 80 um of a
NAND2. Eleven stand in the northwest corner of the loader strip, above the loader's area (loader cells, three
clock-tree dummy loads, one repair buffer and one antenna diode, up to 98.7 um); five are repair buffers of the
global route (in the loader strip, in the gap between the bank columns and east of the solver, up to 90.6 um), and
one is a bank cell at 80.16 um. The reach is therefore held through the tree but not yet through the global route.
