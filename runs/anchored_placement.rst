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
design's cell area is expected near 2.35 %; the figure after the tree is in the section below once measured.
