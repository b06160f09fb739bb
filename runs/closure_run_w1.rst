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
first pass when the session's end stopped the run.

The rest of run W2
------------------

``make signoff`` was started again at 05:04 in the same clone, brought to commit e4922fd, whose flow files are
those the run had used. The stages up to the first detailed route kept their digests and were not run again; the
first ECO round ran from the saved route and its extraction and repeated the figures above: 62 new cells, 14 resized
or moved, 164 nets, route 987 to 2 violations, antenna rounds before which 2, 1 and 1 nets broke a rule, with routes
ending on 4, 6 and 8 violations. A last route after ``hold10897`` was moved off a held wire also ended on 8.

============= ======== ====== ====== ======== ====== ================================================================
stage         ends     min    setup  TNS      hold   notes
============= ======== ====== ====== ======== ====== ================================================================
eco1          05:46    42     +0.10  0.00     +0.08  repairs on extracted wires; 8 router violations left
extract_eco1  05:47    1      +0.04  0.00     +0.08  the second round's figures before its repairs
eco2          05:56    9      +0.09  0.00     +0.08  1 cell resized, 2 nets and the 8 violations' nets routed to 0; 0
                                                     nets break an antenna rule
final         05:57    1                             database, DEF, netlist and GDS
============= ======== ====== ====== ======== ====== ================================================================

Revision A's sign-off, ``signoff run signoff/trammel_gfs.toml --record``, ran from 05:59 to about 07:13; its drc
check took 4,441 s:

::

    SIGNOFF PASS trammel_gfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================== ======================================================================
figure                              run W2, revision A
=================================== ======================================================================
setup, slow / typical / fast        +0.220 / +1.826 / +2.616 ns (worst ``u_fetch.select_onehot[8]`` to
                                    ``u_fetch.slot_data[32]``)
hold, fast / typical / slow         +0.099 / +0.181 / +0.323 ns; shift mode +0.099 ns
clock pins                          slew 44.0 ps; port skew 0.079 ns (``clk``), 0.013 ns (``lite_clk``)
routing, antenna, drc, lvs          0 router violations, 0 antenna nets, 0 drc markers, lvs 13 of 13
IR drop                             0.145 % (1.74 mV) on VDD, 0.108 % on VSS
power, workload                     81.1 mW
cells                               58,971 synthesized cells without buffers and ties (sign-off's count)
coverage, mutants                   lines 99.2 %, branches 98.4 %; mutants 27 of 30 and 19 of 20 caught,
                                    survivors 4, 11, 22 and 98
=================================== ======================================================================

The own checks of ``make signoff`` followed:

- ``make scan``: all 7,929 flip-flops on 8 chains (1,118, 6 x 1,119 and 97), every chain shifts as sent: SCAN PASS.
- ``scripts/xcheck.sh``, the four-state start check: **XCHECK FAIL**. Icarus Verilog 13.0 stops on the loader's
  ``window_range[2] <= entry_rank[column_pick][7:0]`` ("A reference to a net or variable (`column_pick') is not
  allowed in a constant expression"), a part-select after a variable index into a packed array, which commit 0a000b8
  brought in. The check therefore did not run on this RTL. On a copy of the RTL outside the tree, in which that
  line reads an intermediate 9-bit signal assigned from ``entry_rank[column_pick]``, the same script compiled and
  passed (300 ``clk`` cycles checked). That copy is not the design, and the check on the RTL stays failed.
- ``make skew`` on the sign-off parasitics: ``clk`` 7,848 sinks, insertion delay 2.392 to 2.705 ns, skew 0.313 ns;
  ``lite_clk`` mean 0.248 ns after the ``clk`` mean.
- ``make check-floorplan`` on the spare stage's database: every check passes but the listed ``utilization`` (54.3 %).
- ``make check-spares`` on the final database: 239 groups, every kind within 80 um of every one of 77,706 logic cells,
  2.18 % of the logic cell area.

Revision B
----------

Revision B's layout, run beside revision A's sign-off, stopped in ``flow/revb_eco.tcl``: ``revb_eco: no chain of
repeaters within 300 um hops``. The NAND2 ``set_n`` that gates the stretched OUTSIDE event with the core hold was
placed beside the inverse of ``core_hold`` that synthesis made, ``u_regs.cell_76``; on this layout that inverter
stands beside the core at x 1,852 um, y 393 um, beside its loads, where on run K3's layout ``revb_set_n`` ran near
x 137 um, by the registers (run record *ECO on run K3's detailed route*). The stretched event's repeater path runs west along the channel to x 150 um and then down to ``set_n``,
whose last leg crossed the die back east, and no chain of spares within 300 um hops follows it. Commit c9b58ef gives
the core hold's inverse a spare inverter of its own beside ``STATUS`` (``spare_206_inv`` at x 85 um, y 338 um), fed
from ``core_hold``'s tree there, and places ``set_n`` beside ``STATUS`` (``spare_6_nand2`` at x 95 um, y 452 um). The
stretched event then runs on 10 repeaters, about 6.1 ns by the ECO's estimate, the route of the 73 changed nets left
0 violations, and no changed net breaks an antenna rule.

The revision B part of ``make signoff`` (``make layout-b``, ``signoff run signoff/trammel_gfs_b.toml --record`` and the
scan shift of its netlist) then ran in the same clone at commit c9b58ef from 07:43, by hand with the Makefile's
commands, since the rest of the run had already ended.

``make layout-b`` ended at 07:57: the ECO wrote revision B's database and GDS after 774 s, ``eco-b`` passes (no
routing violation, no changed net breaks an antenna rule), ``revb_wires`` finds every net that the ECO did not change
on its revision A wiring, ``gates-b-used`` counts 9 spare cells for the toggle change and 21 for the OUTSIDE change
(under 30 each, spare cells alone), and ``xor-b`` finds every layer below Metal1 identical to revision A's. Revision
B's sign-off then ran from 07:57 to 09:29; its drc check took 5,492 s:

::

    SIGNOFF PASS trammel_gfs_b: 30 passed; not applicable: rebuilt, levels, faults, record

=================================== ======================================================================
figure                              run W2, revision B
=================================== ======================================================================
setup, slow / typical / fast        +0.220 / +1.826 / +2.616 ns (the same worst path as revision A)
hold, fast / typical / slow         +0.099 / +0.181 / +0.323 ns; shift mode +0.099 ns
frozen                              7 of 7: ports, clock tree, placement, layers below Metal1, pins,
                                    pin order and outline unchanged from revision A
clock pins                          slew 44.0 ps; port skew 0.079 ns (``clk``), 0.013 ns (``lite_clk``)
routing, antenna, drc, lvs          0 router violations, 0 antenna nets, 0 drc markers, lvs 13 of 13
IR drop, power                      0.145 % (1.74 mV) on VDD; 81.1 mW on the workload
coverage, mutants                   lines 99.2 %, branches 98.4 %; mutants 28 of 30 and 19 of 20 caught,
                                    survivors 11, 23 and 98
=================================== ======================================================================

The scan shift of revision B's netlist passes on all 8 chains (7,929 flip-flops): SCAN PASS. The four-state start
check is not part of revision B's steps.

Hand-off views
--------------

``make views`` for revision A, on the final database and the sign-off extraction above, wrote the 12 views and
``make views-check`` passes on them. The views' own timing, on the kit's libraries, reads setup +0.087 ns at the slow
corner and hold +0.079 ns at the fast corner; sign-off, on the flow platform's copies, reads +0.220 and +0.099 ns.

``make views FLOW_DIR=build/flow_b DESIGN_NAME=trammel_gfs_b`` wrote revision B's 12 views from its final database
and sign-off extraction, and ``make views-check`` passes on them; their own timing reads setup +0.087 ns at the slow
corner and hold +0.079 ns at the fast corner, as revision A's.

The rows of ``runs.csv`` for run W2's later stages are, in order, its first ECO round (as rerun), the extraction
after it, the second round, revision A's sign-off and revision B's sign-off (``signoff_b``); the sign-off rows give
their run's minutes, revision A's from its start to its drc check's end.
