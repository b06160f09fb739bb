ECO sizing on the extracted wires
=================================

Run K5b's sign-off missed setup by 0.021 ns on the lanes' stall path (record *Closure run K5 from a clean
checkout*), although the ECO's second round had reported +0.06 ns on its own extraction of the same layout. These
runs (Q1 to Q3) look for the gap on run K5's databases, copied into checkouts of their own, and close it in
``flow/eco.tcl``. They ran at 2 to 3 threads beside run K6, so their times are not the flow's.

Cause
-----

The second round read the flow's extraction of the first round's layout, and then, to give any net that the repairs
change a wire, ran ``estimate_parasitics -placement``. The resizer estimates each net that a move touches again from
that source, so every net on a sized or pin-swapped cell lost its extracted detours and was timed as a placed
Steiner tree. The second round's setup repair, 6 cells sized up and 5 pins swapped, reported the stall endpoint at
+0.09 ns; on the routed result it had gained nothing.

The second round now makes no estimate at all and sizes only (no buffering, no pin swaps, no clones), so every net
keeps its extracted parasitics, which a change of cell size leaves valid. The first round keeps its global-route
estimate, since its rebuffering makes new nets.

Runs
----

==== ======================================================= ====================================================
run  what                                                    result
==== ======================================================= ====================================================
Q1   run K5b's final database, sign-off's slow SPEF, OpenSTA  stall endpoint ``gate_cell_r56``: -0.15 ns on the
     with the kit's libraries and with those sign-off reads   kit's libraries, -0.02 ns on sign-off's (sign-off
                                                              itself: -0.021 ns); bank[10] address +0.12 and
                                                              +0.26 ns
Q2   the second round's repair on run K5's first-round        with the placement estimate (as run K5b): +0.09 ns
     database, stopped after the setup repair                 at the stall endpoint; with no estimate: 13 cells
                                                              sized up, +0.08 ns on the unchanged wires
Q3   the changed second round, routed, then ``make final``    6 macro outputs buffered, 13 cells sized up (16
     and ``signoff run --only slack,electrical``              sized or moved in all), 53 nets routed again, 2
                                                              router violations left; setup +0.007 ns, hold
                                                              +0.084 ns, every slack and electrical item passes
==== ======================================================= ====================================================

Run Q1 shows a second, smaller gap: sign-off reads the flow platform's copy of the standard-cell library
(revision 0.1.3) and its own copies of two SRAM views, while the flow reads the kit's (revision 0.1.4), which is
about 0.13 ns slower on both paths. The flow's repairs therefore work with that much in hand on these paths; the
flow keeps the kit's libraries.

Run Q3's sign-off (``build/so_e2`` of its checkout), items that are not ``pass``:

::

    FAIL  electrical   19 of 20 items passed, 218 s
            fail pending/*: nothing fails under the pending row trammel_gfs:electrical: remove the row
    FAIL  slack        39 of 40 items passed, 218 s
            fail pending/*: nothing fails under the pending row trammel_gfs:slack: remove the row
    figures: period_ns=8.51 setup_slack_ns=0.007002 hold_slack_ns=0.084481

Its worst setup path is the same stall path, from ``lane[0].u_lane.request_addr[6]`` to lane 0's hold gate
``gate_cell_r56`` (+0.007 ns), then ``gate_cell_r51`` (+0.066 ns) and bank[1]'s read data (+0.150 ns). Run K5b's
SRAM output over its capacitance limit (bank[1] ``A_DOUT[62]``) is buffered by the macro outputs' 90 % limit of
commit 32fab99, which picked 6 outputs on this database.

Not checked
-----------

Run Q3 ran only the slack and electrical checks, on one layout; the other checks, revision B and the own scripts were
not run on it. Its +0.007 ns is thin, and the gap between the ECO's own report and sign-off's on the routed result
is not measured for the changed round beyond this one path. The rows of ``runs.csv`` for this record are run Q2
(its repair estimate) and run Q3 (its route and its sign-off).
