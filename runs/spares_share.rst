Spare cell share
================

Revision B may use only spare cells, and each kind (NAND2, NOR2, inverter, mux, scan flip-flop, tie) must lie within
80 um of every instance. The spare stage (``flow/spares.tcl``) placed one group of each kind at the sites of a
hexagonal lattice with a reach of ``SPARE_REACH`` (75 um), kept the sites that served a cell, and checked every kind
against ``SPARE_LIMIT`` (78 um) after legalization. On the global placement with the 260 um loader strip it gave
292 groups, 3.65 % of the standard-cell area, against a target near 2 %.

Cause
-----

Each group was laid out as one row 30.7 um long, so its kinds sat up to 14.4 um from the site, and the legalizer
pulled the group apart further (by about 3 um in a typical group and by up to 33 um). After the first legalization
139 cells were out of reach of some kind, and 18 groups were added for them. The lattice itself ignores where the
cells are. In the bank channels, which are about 150 um tall, and along the edges of the crossbar and lane areas,
many lattice discs cover mostly macro or empty space.

Fix
---

A group now takes three rows: the flip-flop in the middle, NAND2, NOR2, inverter and tie-low centered below it, mux
and tie-high above. Every kind lies within 4.6 um of the flip-flop's center. The groups are FIRM while the stage
legalizes, so they stay where they were put, and only the cells under them move aside. They are set back to PLACED
before the database is written.

The sites come from a cover of the legalized cells instead of a lattice. The cells are swept from west to east, and
the first cell not yet served gets the candidate site (on a grid of 16 sites by 2 rows) that serves the most
unserved cells. A site serves a cell when every kind of its group is within ``SPARE_REACH``, and its three rows
must all be present there, which keeps it outside every macro halo. A second pass then drops every site whose cells
one or two neighbouring sites can also serve when moved. Cells that the legalizer pushes beyond ``SPARE_LIMIT`` are
covered in the same way. In this run the legalizer pushed one loader flip-flop (``u_loader.corners[82]``) up to
85 um from five kinds of its nearest group, and one group was added for it. The scan chains, the flip-flop hook-up
and dont_touch are as before.

The stage reports::

   spares: every kind within 4.6 um of the flip-flop's center
   spares: 257 sites cover 57845 cells
   spares: 229 sites after dropping 28
   spares: 228 sites after dropping 1
   spares: 228 groups, 1 cells out of reach
   spares: 229 groups, 0 cells out of reach

and the floorplan check on its database says::

   PASS spares: 229 groups, every kind within 80 um of every cell, 2.9% of the cell area

Figures
-------

Both runs used the same global-placement database and 4 threads. The share is the spare cell area over all
standard-cell area, and the distances are from each instance's center to the nearest cell of each kind.

=================================== ============ ============
figure                              before       after
=================================== ============ ============
spare groups                        292          229
spare cell area                     33,908 um2   26,592 um2
spare area / cell area              3.65 %       2.88 %
cells beyond 78 um, first pass      139          1
farthest NAND2                      77.0 um      75.0 um
farthest NOR2                       76.4 um      73.7 um
farthest inverter                   77.9 um      74.1 um
farthest mux                        76.2 um      74.8 um
farthest flip-flop                  75.9 um      73.6 um
farthest tie-low                    77.4 um      75.7 um
farthest tie-high                   77.4 um      76.4 um
legalizer displacement              25,273 um    21,056 um
stage run time                      21 s         41 s
=================================== ============ ============

On the earlier global placement with a 200 um loader strip, the count fell from 308 groups (3.84 %) to 257 groups
(3.22 %), again with every kind within 75 um.

Open points
-----------

The share stays above 2 %, which would allow about 160 groups. Because the groups no longer move, the gap between
``SPARE_REACH`` and ``SPARE_LIMIT`` only absorbs cells that the legalizer pushes aside, so ``SPARE_REACH`` is now
77 um. On this database that gives 222 groups (2.80 %), and 78 um gave 215 groups (2.71 %), both with every kind
within 78 um. The cover is greedy, and small changes to its candidate grid move the count by about ten groups either
way (an 8-site grid gave 235). In the flow run with the corner select in the loader and the loader spread over the
whole strip again (*Loader band and channel-end drivers*), the stage placed 240 groups, and the floorplan check reported::

   PASS spares: 240 groups, every kind within 80 um of every cell, 3.0% of the cell area

Only the spare stage and the floorplan and constraint checks were run on the first database. The constraint checks
found every endpoint of the 6923 registers constrained in the functional and shift modes. The reach after the clock
tree's and the repairs' buffering is not measured.
