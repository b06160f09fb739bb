Closure run K1 from a clean checkout
====================================

Run K1 is ``make signoff`` in a fresh clone of commit ad151a9, started at 18:46. The clone's ``flow/eco.tcl`` was
brought to commit f5d7028 (``git pull``) while the detailed route ran, before the ECO stage read it, after the
preview of the ECO on run C4's layout had found two faults in it (a dont_touch that forbade holding the trunk nets,
and a floating-point exception when a port buffer went in ahead of the design repair), and after the global route
had shown hold at the scan inputs unrepaired. Commits ad151a9 to f5d7028 change no other input of the flow's
stages, so the stages before the ECO are those of ad151a9, but the run is not the one-commit clean run that the
closure asks for. Beside it ran the CI of commit a376fc3 (19:07 to 19:26, 12 jobs), the ECO preview (7 threads,
19:21 to 20:20) and the runs HX, so the stage times below are longer than the machine gives alone.

Stages
------

================ ====== ====== ====== ========= ============================================================
stage            ends   min    setup  hold      notes
================ ====== ====== ====== ========= ============================================================
synth            18:47  1
floorplan, pdn   18:47  0
place            18:57  10                      2 reset trees, 225 channel buffers, 759 tie cells, 243 spare
                                                groups, chains 7 x 1009 and 97
cts              19:11  14                      ``lite_clk`` trimmed to 0.009 ns before the ``clk`` mean
post_cts         19:13  2      +0.01  -0.11
global_route     19:20  7      +0.05  -0.16     0 overflow, slow and fast corners on the global route
detail_route     20:34  74                      67 passes in all, three antenna rounds (105, 7, 1 nets), 1
                                                violation left for the ECO's route
extract          20:34  0.5    -0.73  -0.11     the flow's own extraction, read by the ECO
eco1             ..     ..     +0.12  +0.08     repair estimate before its route: 274 new cells, 238 resized or
                                                moved, 1,103 nets routed again
================ ====== ====== ====== ========= ============================================================

Hold after the tree and at the global route misses at the chains' first flip-flops: each scan input drives its
chain's first flip-flop straight from the pin (the chains are stitched after the ports are buffered), and since
commit a6e8f5c the hold repair leaves the input ports' own nets alone, so there was no net left to delay. The
ECO now gives those eight ports a buffer first.

ECO route
---------

The ECO's route started from 16,527 violations, more than run C3's ECO (10,925), and fell slowly: 4,025, 3,727,
1,318, 933, 753, 656, then 474 twice, 278 and 235 by the 14th pass, 42 by the 21st and 18 from the 26th to the
28th at 22:48, most passes on one or two cores for 3 to 13 minutes. A second run of the same ECO from the same database wrote the report of each pass: after the second
pass, 2,882 shorts and 845 spacing faults, all between signal and supply nets, none with the held trunk's
obstructions, so the slow tail comes from the number of rerouted nets rather than from the hold.

Not finished
------------

The session that ran K1 ended at about 23:00 with the ECO's first round still routing (18 violations after 28
passes, 2 h 14 min into the stage), so the ECO's antenna rounds, its second round, the final stage, the sign-off and the own
checks of run K1 did not run, and its figures are those above. The next run starts again from a clean checkout of
one commit; the ECO's route time is the item to act on first (fewer rerouted nets, or a first round with smaller
margins).
