Spare cells out of reach
========================

Revision B may use only spare cells, and each kind (NAND2, NOR2, inverter, mux, scan flip-flop, tie) must lie within
80 um of every instance. ``flow/spares.tcl`` places one group of each kind on a hexagonal lattice whose spacing
covers the core with discs of ``SPARE_REACH`` (75 um), moves lattice sites off the macros to the edge of their
keep-outs, and keeps only the sites that serve a cell.

What the check said
-------------------

The floorplan check on the detail-placed database failed twice while the order of the steps was being settled::

   FAIL spares: nand2 128 um, nor2 125 um, inv 126 um, mux2 128 um, flop 137 um, tielo 132 um, tiehi 134 um
   FAIL spares: mux2 81 um, flop 87 um, tielo 84 um, tiehi 86 um

The first came from sites chosen at global-placement positions (347 groups), the second from sites chosen after
legalization but with no second look (262 groups).

Cause
-----

The sites were chosen from global-placement positions. Buffers that the net repair added afterwards (``wire5645``,
a long-wire buffer in the loader strip, among them) and the legalizer, which moved cells up to 230 um near crowded
macro pins and laid each group out in a row about 30 um long, took cells beyond 80 um of some kinds.

Fix
---

The spare stage now legalizes the design first and picks the sites against the legal rows. Each group is laid out
centered on its site, then legalized, and every kind is measured again against ``SPARE_LIMIT`` (78 um); a cell left
outside gets a group of its own. Each spare flip-flop joins the reset and scan-enable leaves of a nearby clk
flip-flop that are below the fanout limit, so the trees need few new buffers.

Figures
-------

============================= ============ ============
figure                        before       after
============================= ============ ============
spare groups                  347          260
farthest kind from a cell     137 um       within 80 um
spare area / cell area        4.4 %        3.3 %
============================= ============ ============

The 80 um rule, not the area target, sets the number of groups: with 116 um2 a group, 2 % of the cell area would
allow about 160 groups, which cannot cover the channels and strips between the macros within 80 um. The spare area
stays near 3.3 % for that reason.
