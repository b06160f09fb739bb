Run N2: the layout of the mended RTL from a clean checkout
==========================================================

Run N2 is ``make signoff`` in a fresh clone of commit 4711441, started at 19:21: the RTL of commit fb20420 (flat
tiles take the region's level, the control values reach the core through two ``clk`` flip-flops, ``WALK_CYCLES``
saturates) and the flow of run K7 with the second placement pass stopped at an overflow of 0.11 (run record
*Second placement pass that did not settle*, which also tells of run N1, stopped after its placement). Threads as
pinned in the flow: 7 up to the global route, 14 for routing and the ECO. The bench, coverage and mutant runs of
the later commits and a few light measurement runs shared the machine with it.

Stages
------

Each stage's end is its log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
synth            19:22    1                             starting utilization 53.16 % (53.08 % in run K6)
floorplan, pdn   19:22    0
global place     19:41    19                            second pass stopped at iteration 505, 4.46e6 um; 223 channel
                                                        branch buffers, 759 tie cells
spares           19:43    1                             241 groups, 0 cells out of reach; 1,538 row stretches blocked
detail place     19:45    3      +0.00                  ideal clocks
cts              20:08    22                            ``lite_clk`` mean arrival 0.058 ns after ``clk``'s, legalized
post_cts         20:10    3      +0.05  0.00     +0.08  -3.56 ns (TNS -116.47) before its repair
global_route     20:23    13     +0.05  0.00     +0.04  0 congested gcells; -1.78 ns (TNS -180.06) before its repair
detail_route     stopped  170+                          43,853 violations after the first pass, then 22,236, 21,467,
                                                        3,421, 1,242, 996, 827, 673, 532, 500 after the ninth
                                                        optimization pass (23:02) and 312 after the tenth
                                                        (23:23); stopped in its eleventh
================ ======== ====== ====== ======== ====== ================================================================

Detailed route
--------------

The route started at 20:23. Run K6's route of the earlier RTL had 44,892 violations after its first pass and 7 at the
end of its main route after 98 minutes; run N2's had 43,853 after its first pass but still 500 after its ninth
optimization pass, 160 minutes in, and 312 after its tenth, and it was stopped in its eleventh when the working
session ended, so no ECO, final database or sign-off followed. The violations of the ninth pass are not spread over the die: 469 of the 500 lie in
one patch of about 120 x 230 um east of the bank array near its south end (x 1,980 to 2,100 um, y 360 to 590 um),
376 of them on Metal2, 343 shorts and 156 spacing faults in all, with a branch of the clock trunk's gates
(``clk_trunk_gates_4_net``) and ``h[75]`` among the nets they touch. From the tenth pass on, the router worked with a
load of 2 to 3 threads, so the passes took 10 to 30 minutes each.

The global route gave no congested gcell there, so the patch is a pin-access or local-density fault of this
placement. The second placement pass, which now stops at an overflow of 0.11, leaves cells a little denser in places
than a pass that reaches 0.10; whether that, the RTL's few new cells or the clock trunk's wide wires make the patch
was not found out.

Not checked
-----------

The route's patch was not drawn over the layout, and its cells and pins were not read. The ECO, the final database,
both revisions' sign-off and the own checks were not run on this RTL. The flow's checks up to the spare stage were
run by hand on run N2's spare-stage database: the constraint check of both modes (7,235 registers, every endpoint
constrained), the floorplan check (241 groups, every kind within 80 um of every one of 70,066 logic cells, 2.63 % of
the logic cell area) and ``signoff run --early`` (exceptions and sdc pass).
