Run R3: the noise-floor RTL with the h-register stripes, and lane logic in the crossbar column
==============================================================================================

Run R3 is ``make signoff`` in a fresh clone of commit 2dfb95a, started at 15:58: the RTL of the noise-floor flat-tile
rule (commit 0a000b8), the legalization before the second placement pass (commit c2d96b0), and the solver's ``h``
registers held in one stripe a commit word in ``SOLVER_H_AREA`` (commit 2dfb95a). Threads as pinned in the flow: 7
up to the global route, 14 for routing. The bench, coverage and mutant runs of later commits, the placement runs V1
to V3 below and a few light measurement scripts shared the machine with it.

Stages
------

Each stage's end is its log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
synth            15:59    1                             starting utilization 54.30 %
floorplan, pdn   16:00    1
global place     16:18    18                            second pass ended at iteration 397 (overflow 0.109); 12,833
                                                        moved cells held, among them the 256 ``h`` registers in 8
                                                        stripes; 229 channel branch buffers, 760 tie cells
spares           16:19    1                             241 groups, 0 cells out of reach; chains of 1,119 and 1,120
                                                        flip-flops and one of 97
detail place     16:22    3
cts              16:41    19                            203 gated nets after copying the clock gates; ``lite_clk``
                                                        mean arrival 0.030 ns before ``clk``'s, legalized
post_cts         16:44    3      -0.09  -0.22    +0.08  -3.61 ns (TNS -190.1) before its repair, at a lane's hold
                                                        clock gate; 244 hold buffers
global_route     16:58    14     -0.48  -3.65    -0.07  0 congested gcells; -2.23 ns (TNS -222.81) before its repairs,
                                                        +0.061 ns after the second setup repair
================ ======== ====== ====== ======== ====== ================================================================

The checks of ``make ci-flow`` and ``make early`` passed on run R3's spare-stage database (constraints of both modes
on 7,947 registers, the floorplan check with the listed utilization miss, ``sdc`` and the other early items).

The global route's last figures come after the spare-reach legalization and the last incremental route. Its worst
setup path (read again with a script of the same corners and estimate) ends at ``lane[1].u_lane.line[99]``: a
``sg13g2_nand4_1`` in lane 1 drives 0.100 pF with a slew of 1.79 ns, which takes 1.55 ns, and five more endpoints of
the same cone miss by up to 0.43 ns. Its hold miss is ``bank[10]``'s ``A_DIN[8]`` at the fast corner. The ECO stage
repairs both kinds on the extracted wires, but it was not reached.

Detailed route
--------------

The route started at 16:58. Violations after each pass, counted from 0 as the router counts them, against run N3's
route (record *Run N3: padded legalization
against the detailed route's crowded patch*):

====== ========== ========= ==========
pass   run R3     minutes   run N3
====== ========== ========= ==========
0      51,924     20        40,831
1      30,489     20        20,805
2      29,254     24        18,410
3      10,076     39        2,967
4      6,684      31        1,175
5      5,172      27        903
6      4,741      29        604
====== ========== ========= ==========

The router's report of pass 5 lists 3,709 violations, all shorts, 3,672 of them in the crossbar column (x 1,883 to
2,119 um) and 2,140 in x 1,900 to 2,000 um, y 1,700 to 1,800 um, at the column's north end; 629 lie near the ``h``
stripes at its south end (x 2,000 to 2,200 um, y 500 to 700 um). At 18:38, in pass 3, the
machine's load was about one thread. Run R3 was stopped at 20:23 in pass 7, with no end in reach at this rate, to give
the machine to run V3's route; no ECO, final database or sign-off followed in this run.

The cause: lane logic in the crossbar column
--------------------------------------------

A script counted each 50 um bin's cell area and signal pins on the placed databases (after detailed placement, before
the tree), and the cells by unit in 25 um slices across the column:

================================= ========== ========== ========== ==========
measure                           run N3     run R3     run V1     run V3
================================= ========== ========== ========== ==========
bins over 0.22 pins an um2        1          29         18         1
worst bin, pins an um2            0.224      0.278      0.267      0.224
bins over 0.8 of their area       3          28         25         19
lane cells in x 1,950 to 2,050 um 2,794      4,792                 2,617
================================= ========== ========== ========== ==========

The crossbar column holds the same 5,800 or so crossbar cells in both runs, and the units around it have the same
sizes, but in run R3 the lanes and the solver fill the rest of the column: in x 1,900 to 2,050 um, y 1,400 to
1,500 um, 602 solver cells stand where run N3 had 470, at 0.72 of the bins' area against 0.55. The second placement
pass holds the moved cells, and since commit c2d96b0 legalizes them first; legalized, the crossbar takes about a
fifth of its column, and the pass then counts the rest of the column as free room near the many lane-to-crossbar
nets. The new loader, which stands in its own strip west of the banks, is not in these bins.

Three placement runs, each from run R3's power-grid database to detailed placement with one change:

- Run V1 pads every cell by one site on its right in both global placement passes (``global_placement
  -pad_right``), as the legalization does. The first pass diverged and went back to its iteration 371; the second
  converged at iteration 405. It took the bins over 0.22 pins an um2 from 29 to 18, and left the lanes in the column.
- Run V2 legalizes only the moved cells before the second pass and puts the others back where the first pass left
  them. Its placement matches run R3's (28 bins over 0.22, worst 0.290): the second pass places the other cells
  from scratch, so where the first pass left them does not matter.
- Run V3 puts a partial placement blockage of 50 % over the crossbar column for the second pass and removes it after
  the pass. The bins over 0.22 pins an um2 fall to 1 (worst 0.224), as in run N3, and the lane cells in x 1,950 to
  2,050 um to 2,617.

Commit 71ba8eb holds the column at ``CROSSBAR_COLUMN_DENSITY`` (50 %) for the second pass, the change of run V3 (whose
clone carried the same blockage without the comment and the setting's name).

Run V3 to the global route
--------------------------

Run V3 went on from its placement through the clock tree and the global route, in its own clone, beside run R3's
route:

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
global place     19:37    17                            second pass ended at iteration 404
spares           19:39    2                             ``make ci-flow`` and ``make early`` pass on this database
detail place     19:42    3
cts              20:07    25                            205 gated nets after copying the clock gates; ``lite_clk``
                                                        mean arrival 0.028 ns before ``clk``'s, legalized
post_cts         20:09    2      -0.33  -1.25    +0.08  -3.55 ns (TNS -169.5) before its repair; +0.014 ns after its
                                                        setup repair, before 250 hold buffers and their legalization
global_route     20:22    13     +0.01  0.00     +0.01  0 congested gcells; 8.79 m of wire (run R3: 8.90 m); -1.62 ns
                                                        (TNS -168.84) before its repairs
================ ======== ====== ====== ======== ====== ================================================================

On the global-route database, 2 bins of 50 um hold more than 0.22 signal pins an um2 (run R3: 33, run N3: 1).
After the tree run V3's setup read -0.33 ns against run R3's -0.09 ns; at the global route run V3 meets both checks,
where run R3 missed setup by 0.48 ns. Which paths the hold buffers of the tree stage lengthened was not read.

Run V3's detailed route
-----------------------

Run V3's route started at 20:23 with 14 threads and the machine to itself. Violations after each pass, counted from 0:

====== ========== ========= ========== ==========
pass   run V3     minutes   run R3     run N3
====== ========== ========= ========== ==========
0      42,684     13        51,924     40,831
1      21,533     11        30,489     20,805
2      19,628     12        29,254     18,410
3      2,224      13        10,076     2,967
====== ========== ========= ========== ==========

Pass 4 read 1,784 violations at half its way at 21:16. The route ends with the working session, so run V3 has no
routed database; a clean-checkout ``make signoff`` of commit 71ba8eb has to follow.

Not checked
-----------

Run R3's route did not end, so its layout has no ECO, final database, sign-off or own checks. Runs V1 and V2 were not
routed, and run V3's route did not end. Whether the ``h`` stripes help this placement as they helped run N3's databases was not measured apart: the
south patch beside them holds about a sixth of pass 5's shorts.
