Spares' reach: blocking the rows no group reaches
=================================================

On the detailed route of run K3 and on run K4b's final database, ``make check-spares`` failed on two loader
flip-flops in the core's northwest corner:

::

    FAIL spares: nand2 87 um (2 cells beyond 80 um), nor2 87 um (2 cells beyond 80 um), inv 87 um (2 cells
    beyond 80 um), flop 83 um (1 cells beyond 80 um), tielo 87 um (2 cells beyond 80 um)

Every stage up to post-CTS passes. The global route stage's repairs then crowd that corner, and its pull of stray
cells moved three cells back in each of its five rounds while each legalization pushed others out
(``u_loader.corners[52]``, ``[89]`` and ``[124]`` in turn, at x 21 um, y 1,880 to 1,884 um). The pull treats the
cells one at a time, but the cause is the free rows beyond the groups' reach, which the legalizer is free to fill.

The spare stage now puts a hard placement blockage over every stretch of row where a cell's center would lie
beyond the reach (79 um) of some kind, merged per row and widened to whole sites. No later stage can then place a
cell there. Run M1 checks it in a clone of commit 54ef485 with the new spare stage, from run K3's global placement
(``global_place.odb`` copied in), through the global route at four threads beside other runs:

::

    spares: 239 groups, 0 cells out of reach
    spares: 1445 row stretches beyond some kind's reach blocked, 504467 um2
    global_route: 3 cells moved into the spares' reach in round 1
    global_route: 0 cells moved into the spares' reach in round 2

Most of the blocked area lies along the west, south and east edges of the core and in a hole of the lanes' area
that global placement left empty, with small pieces in the bank channels.

========================================= =================== ===================
figure                                    run K3              run M1
========================================= =================== ===================
cells out of reach at the global route    2 (87 and 83 um)    0
pull rounds at the global route           5, last moved 3     2, last moved 0
post-CTS setup, hold                      0.00, +0.08 ns      0.00, +0.08 ns
global route setup, hold                  +0.10, 0.00 ns      +0.14, +0.01 ns
``make check-floorplan`` on spares.odb    pass                pass (239 groups)
========================================= =================== ===================

Not checked: run M1 stopped at the global route, so the detailed route, the ECO and the final database were not
built with the blockages. Run K5 (commit 54ef485) was started before this change and does not have it.

With the replanned clock tree
-----------------------------

Run M2 continues run M1's placement with the clock stage of commit 843c6fc (record *Clock insertion delay and skew
replanned at the tree*), whose trunk and H-tree points keep out of every hard blockage and so out of the new ones
too. Through the global route, at four threads:

::

    clock_trunk: 4 trunk buffers, 126 H-tree buffers, 64 taps
    global_route: 1 cells moved into the spares' reach in round 1
    global_route: 0 cells moved into the spares' reach in round 2
    clock_skew: clk         7075    2.492    2.629    2.708    0.215  lane[0].u_lane.second_select_0[4]$_DFF_PN0_/CLK
    PASS spares: 239 groups, every kind within 80 um of every one of 74307 logic cells, 2.32% of the logic cell area

========================================= =================== ===================
figure (global route, slow corner)        run S4              run M2
========================================= =================== ===================
clk earliest, latest, skew (ns)           2.495, 2.736, 0.241 2.492, 2.708, 0.215
lite_clk mean from the clk mean (ns)      +0.080              +0.086
setup, hold (ns)                          +0.16, +0.04        +0.04, +0.03
post-CTS setup, hold (ns)                 +0.05, +0.08        +0.05, +0.08
========================================= =================== ===================
