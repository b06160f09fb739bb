Run N3: padded legalization against the detailed route's crowded patch
======================================================================

Run N2's detailed route (record *Run N2: the layout of the mended RTL from a clean checkout*) stalled on one patch of
the crossbar column. Run N3 reads that patch, mends what it found, and routes again. It is ``make signoff`` in a clone
of commit c7f66de, started at 00:45, with run N2's build folder copied in: the stage digests compare content, so
synthesis ran again, wrote a netlist identical to run N2's, and every stage up to the spare stage was kept; the run
started again from detailed placement. The clone was brought to commit 33f542b at 00:55, during the clock tree
stage; that commit changes only the ECO's legalization and the layout of a procedure whose legalizations are byte
for byte those of commit c7f66de (the detailed placement of run N2's spare-stage database gives the same database
with both). Threads as pinned in the flow: 7 up to the global route, 14 for routing.

The patch
---------

Read on run N2's global-route database and its router reports:

- 469 of the 500 violations of the ninth pass, and 1,603 of the 3,421 of the third, lie in x 1,980 to 2,100 um, y
  360 to 590 um: the crossbar column beside the east end of the first bank channel and bank 3. In the later passes
  the router worked on it with two to three threads, since the rest of the die was clean.
- In 20 um bins, that patch holds the die's highest pin densities after the global route (0.29 pins an um2 against
  a median of about 0.1), and 428 bins of the die are packed to more than 0.9 of their area; at the placement
  stage, before the tree and the repairs, 182 are.
- The patch holds 1,476 cells, 73 % of its area, among them 47 ``sg13g2_buf_16`` and 13 clock gates: the solver's
  commit-word gates and their copies, each with a tree of two to four ``sg13g2_buf_16`` levels that the tree
  builder puts beside its few sinks (the ``h`` registers, which the placer put between the two lanes), and the
  lane 1 gates. Its logic is crossbar, lane and solver logic, and the nets that cross it are mostly the ``h``
  fanout trees and lane-to-crossbar nets; the global route gave it no congested gcell.
- The violations lie over the small logic cells (``nand2``, ``a22oi``, ``o21ai``, ``inv_4``), 286 of the 312 of
  the tenth pass on Metal2, and the net with the most of them is ``clk_trunk_gates_4_net``, a tap's gate buffer
  net, which took the trunk's double width and spacing through the patch.

Commit c7f66de therefore pads every legalization by one site to the right of each cell and one site on both sides
of each ``sg13g2_buf_16`` and clock gate (the spare groups excepted), and leaves the gate buffers' nets on the
default rule. On run N2's spare-stage database the padded detailed placement moved cells 0.9 um on average and took
the bins over 0.22 pins an um2 from 131 to 109.

Stages
------

Each stage's end is its log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
synth            00:46    1                             netlist identical to run N2's; floorplan to spares kept
detail place     00:49    3      +0.00                  ideal clocks; 0.9 um mean displacement
cts              01:09    20                            324 delay buffers, latest sink 2.913 ns on its estimate;
                                                        ``lite_clk`` mean 0.043 ns before ``clk``'s, legalized
post_cts         01:12    3      +0.05  0.00     +0.08  -3.63 ns (TNS -126.47) before its repair
global_route     01:25    13     +0.16  0.00     +0.03  0 congested gcells, 114 trunk nets with the double rule;
                                                        -1.54 ns (TNS -162.07) before its repairs
================ ======== ====== ====== ======== ====== ================================================================

Detailed route
--------------

The route started at 01:25. Violations after each pass, against run N2's (which routed run N2's placement, without
the padding), and the share in the patch of x 1,980 to 2,100 um, y 360 to 590 um:

====== ========== ============ ========== ============
pass   run N3     N3 in patch  run N2     N2 in patch
====== ========== ============ ========== ============
0      40,831                  43,853
1      20,805                  22,236
2      18,410                  21,467
3      2,967      1,168        3,421      1,603
4      1,175      873          1,242      964
5      903        752          996        846
6      604        578          827        741
7      551        527          673        601
8      501        489          532        492
9      390        387          500        469
10     167        167          312        283
11     156        155
12     156        155
13     136        136
14     114        114
15     114        114
16     114        114
17     114        114
18     67         66
19     59
====== ========== ============ ========== ============

The padding made the route's early passes shorter and left fewer violations at each pass, but the patch still
holds almost all of them from the fourth pass on, and the router again works on it with one or two threads. After
the global route, the worst 50 um bin of the patch (x 2,000 to 2,050 um, y 550 to 600 um) still holds 18
``sg13g2_buf_16`` and 8 clock gates at 0.86 of its area, and 360 violations at each of the third to fifth passes
(159 at the ninth): the padding of one site moves those cells too little. The ninth pass ended at 03:42, 21 minutes
after the eighth; the tenth to eighteenth took 8 to 19 minutes each, the eighteenth ending at 05:35, the
nineteenth left 59 violations at 05:54, and the router's next pass of the main route (DETAIL_ROUTE_ITERATIONS = 20)
was running when the working session ended and stopped the run. The antenna rounds, the ECO, the final database and both revisions' sign-off did
not run.

.. image:: ../doc/images/drc_map_n3.png
   :width: 700
   :alt: Run N3's violations after its ninth pass over the global-route database

The violations of the ninth pass over run N3's global-route database (``make drc-map`` with that report): all 390
lie in the crossbar column, 315 of them on Metal2, 241 shorts and 149 spacing faults.

Probes of the patch
-------------------

Three changes were tried beside the route, each from run N3's databases, with the route's idle cores. None of these
probes is in the flow.

- Four free sites on each side of ``sg13g2_buf_16`` and the clock gates, in place of one (run N4, from detailed
  placement): after the global route the worst bin still held 19 ``sg13g2_buf_16`` and 7 clock gates, and setup
  read -0.04 ns (TNS -0.07 ns) against run N3's +0.16 ns. Stopped at the start of its detailed route.
- A further free site on each side of every cell whose 20 um bin is packed over 0.8 of its area, padding included,
  at every legalization (run N5, from detailed placement): 11,241 cells at detailed placement, 22 % fewer bins above
  0.22 pins an um2 there (88 against 109), but each later legalization, the global route's five pulls into the
  spares' reach among them, moved the repaired cells again, and the global route ended at -1.62 ns (TNS -56.88 ns)
  against +0.16 ns.
- Only ``sg13g2_buf_4`` and ``sg13g2_buf_8`` for the tree builder's own buffers (run N6, the clock tree stage only):
  the latest sink moved from 2.913 to 3.002 ns on the stage's estimate, with 412 delay buffers against 324, and the
  worst bin still held 16 ``sg13g2_buf_16``: those are the roots of the gated trees, which take the root buffer
  (``CTS_ROOT_BUFFER``) whatever the buffer list.

What these show: the crowd in that bin is the solver's commit-word clock gates and the roots of their trees, each a
``sg13g2_buf_16`` driving two to four buffers, since every gated net is a root of the one tree-builder call and
takes the trunk's root buffer. Three more probes went after those roots:

- The 162 gated nets in a tree-builder call of their own, with ``sg13g2_buf_4`` or ``sg13g2_buf_8`` as the root
  buffer (runs N7 and N8, the clock tree stage only): the second ``clock_tree_synthesis`` call of a session stops
  on CTS-0065 (normalized values in the LUT out of range) in either order, gated nets first or taps first, so the
  flow cannot build the two kinds of tree in one stage that way.
- The tree as in the flow, with the root buffer of each gated tree then swapped for ``sg13g2_buf_4`` (run N9, the
  clock tree stage only): 154 roots swapped; the worst bin's ``sg13g2_buf_16`` went from 18 to 10 (11
  ``sg13g2_buf_4`` now), but the legalizer filled the freed area with other cells, so the bin stayed at 0.84 of
  its area and its pins rose from 0.142 to 0.164 an um2; the gated branches came later, so the balancing took 376
  delay buffers against 324 and the latest sink moved from 2.913 to 3.036 ns on the stage's estimate, against a
  limit of 3.0 ns that sign-off measures on extracted wires (run K7: 2.685 ns there).

Run N5's detailed route, from its own global route, was running beside: 47,280 violations after its first pass
and 25,453 after its second, against run N3's 40,831 and 20,805, and it was stopped with run N3.

Reading
-------

- The padding of commit c7f66de makes the route converge faster than run N2's (167 against 312 violations after
  ten passes, 59 after nineteen), and it cost no timing at the global route (+0.16 ns setup against run N2's +0.05
  ns). It does not clear the patch within the route's twenty passes.
- Larger padding (run N4), padding by bin density (run N5) and smaller tree buffers (runs N6 and N9) each left the
  bin about as full, and each cost clock latency or setup. What fills the bin is where the placer put the solver's
  ``h`` registers, their commit-word clock gates and trees, and the lane logic beside the crossbar, not the
  legalizer alone.
- Still open: a placement measure that keeps those registers' clock gates and trees out of the crossbar column
  (for example a region for them, or holding them beside the solver's other registers), judged at the global route
  and at the route's fourth pass, where this patch first stands out.

Not checked
-----------

The timing of runs N4 to N9 was read only from each stage's own report. No probe's detailed route ran to its end.
The hand-off views, the own checks and both revisions' sign-off did not run on any of these databases.
