Runs W1 and W2: the crossbar column's ends, and spreading the moved units by area
===================================================================================

Run W1 is ``make signoff`` in a fresh clone of commit a8d5da8, started at 22:29, whose flow is that of commit 71ba8eb
(run V3's crossbar column density hold). Threads as pinned in the flow: 7 up to the global route, 14 for routing.
Run W2 repeats the flow from run W1's power-grid database with commit 9b4429c, which spreads the moved units by cell
area, and shared the machine with run W1's later passes.

Run W1
------

Each stage's end is its log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
synth, pdn       22:31    2                             starting utilization 54.30 %
global place     22:48    17                            second pass ended at iteration 404
spares           22:49    1                             251 groups, 0 cells out of reach
detail place     22:53    4
cts              23:17    24                            ``lite_clk`` mean arrival 0.028 ns before ``clk``'s, legalized
post_cts         23:20    3      -0.33  -1.25    +0.08  -3.55 ns (TNS -169.5) before its repair, 250 hold buffers
global_route     23:32    12     +0.01  0.00     +0.01  0 congested gcells; -1.62 ns (TNS -168.84) before its repairs
================ ======== ====== ====== ======== ====== ================================================================

Up to the global route, run W1 repeats run V3 figure for figure (run record *Run R3*), and so do the first four passes
of its detailed route. The route started at 23:32:

====== ========== ======== ==================================
pass   run W1     ends     in x 1,900-2,000, y 1,700-1,800 um
====== ========== ======== ==================================
0      42,684     23:45
1      21,533     23:56
2      19,628     00:07
3      2,224      00:21
4      1,045      00:33    810
5      787        00:41
6      747        00:48    706
9      349        01:21
13     122        01:55
14-17  120        02:33    120
18     83         02:45
19     40         02:48
20     37         02:51
====== ========== ======== ==================================

From the fourth pass on, the router worked on one patch at the column's north end with one or two threads (load
average 1.0 at 00:53), and from pass 14 its 120 violations (60 shorts, 60 spacing, 87 of them on Metal2) all lay in x
1,920 to 1,970 um, y 1,720 to 1,760 um. The main route ended at 02:51 with 37 violations, and 131 nets then broke
an antenna rule. Run W1 was stopped at 02:52, ahead of its antenna rounds, to give the machine to run W2's route, so it
has no ECO, final database or sign-off.

The cause: flip-flops packed at the column's ends
-------------------------------------------------

A script summed the cell area in 50 um bins over the crossbar column on run W1's placed and global-route databases.
The bins of the column's two ends held far more than any bin between them, almost all of it crossbar cells:

=========================== ================= ================= ====================
bin (x, y) in um            placed, all cells crossbar cells    run W2, all cells
=========================== ================= ================= ====================
1,900, 100                  2,497             2,359             none
1,950, 100                  2,571             2,477             630
1,900, 1,750                2,261             2,038             1,203
1,950, 1,750                2,103             1,642             1,495
1,900, 1,800                2,025             1,276             878
1,950, 1,800                2,281             1,662             1,395
=========================== ================= ================= ====================

A bin holds 2,500 um2. In x 1,900 to 2,000 um, y 1,750 to 1,850 um stood 97 of the crossbar's ``slot_data``
flip-flops (``sg13g2_sdfrbpq_1``), 44 other crossbar cells and 136 lane cells. Global placement moves the crossbar
into its column and spreads it by rank along each axis (``move_cells``), so that every step of the column's height
holds the same number of cells. The ``slot_data`` registers, which feed lane 0 in the north and lane 1 in the south,
rank at the two ends, and with about five times a gate's area they fill those steps to 80 to 100 % of their area.

Commit 9b4429c spreads the moved units by their cells' cumulative area instead, on both axes. The same moves serve the
loader, the banks' own cells and the solver's ``h`` stripes, whose cells are all of one size.

Run W2
------

Run W2 started at 00:59 in its own clone of commit 9b4429c's flow, with run W1's synthesis, floorplan and power grid
(the same input digests):

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
global place     01:15    16                            second pass ended at iteration 403
spares           01:16    1                             239 groups, 0 cells out of reach
detail place     01:18    2
cts              01:38    20                            ``lite_clk`` mean arrival 0.026 ns after ``clk``'s, legalized
post_cts         01:40    2      +0.03  0.00     +0.08  -2.71 ns (TNS -133.13) before its repair, 253 hold buffers
global_route     01:52    13     +0.07  0.00     -0.03  0 congested gcells; -1.32 ns (TNS -118.23) before its repairs
================ ======== ====== ====== ======== ====== ================================================================

Its detailed route started at 01:52, beside run W1's later passes, which ran on one or two threads:

====== ========== ========== ========
pass   run W2     run W1     W2 ends
====== ========== ========== ========
0      41,780     42,684
1      20,618     21,533     02:19
2      18,163     19,628     02:31
3      1,835      2,224      02:40
4      416        1,045      02:44
5      194        787        02:47
6      120        747        02:49
7      46         595        02:51
8      6          545        02:52
9-15   3 to 2     349 to 120 02:54
16     0          120        02:56
====== ========== ========== ========

After its fourth pass run W2's violations no longer gathered in one patch: the largest group of pass 4 held 106 of
416 in a 50 um bin at x 2,100 um, y 1,250 um, beside lane 0's tile memory. The main route ended clean after 64 minutes
where run W1's took 199 and ended with 37. 120 nets then broke an antenna rule, and the antenna rounds followed.

Run W2's ECO stage
------------------

The antenna rounds took the nets that break a rule from 120 to 4 and then 1, which still broke it after the third
round, and the stage wrote its database at 03:23. The first ECO round then stopped twice, each time at a step that run K7's layout had not met:

- ``buffer_prio_branch`` found ``wire5861`` (``sg13g2_buf_8`` at x 894 um) as the first buffer of the priority net
  whose tree feeds only the fetch unit, and stopped because it drives one load: the placement repair had put a
  second buffer, ``fanout5859``, beside the arbiter, where the net branches. Commit 6f35fde follows such a chain of
  single buffers down to its last buffer, as revision B's takeover already does. The branch buffer then went on
  ``fanout5859``'s net (``prio_branch: fanout5859 (sg13g2_buf_1 at 2018, 380 um) feeds only u_fetch.* through 2
  loads``), beside ``spare_99_mux2``, 72 um from the branch point.
- ``check_placement`` after the legalization of the new cells stopped on DPL-0033 (``Padding check failed (79)``),
  among them 5 antenna diodes and the cells beside them: the antenna rounds place diodes without the padding, and
  the ECO session had set it. Commit 53e3208 clears the padding before both placement checks of the ECO, so that they
  judge legality only.

With both, the first round restarted at 03:38 from the saved route and its extraction:

======================== ======== ======== ========
step, extracted wires    setup    TNS      hold
======================== ======== ======== ========
after the setup repair   +0.10    0.00     -0.03
after the hold repair    +0.10    0.00     +0.08
======================== ======== ======== ========

It added 62 cells, resized or moved 14 and routed 164 nets again.
Its route of those nets fell from 987 violations after the first pass to 2 after the seventh and kept 2 through the
tenth and last (``ECO_ROUTE_ITERATIONS``), which the second round routes again. The round's antenna repair then found
2 nets breaking a rule before its first round, 1 before its second and 1 before its third. The first round's route
ended with 4 violations and the second's with 6, and the third round's route had started at 04:13 with 18 after its
first pass. None of the later stages (the second round, the final
database, both revisions' sign-off) had run when this record was written, and the session's end stops the run.
