Closure run K7 from a clean checkout
====================================

Run K7 is ``make signoff`` in a fresh clone of commit a1056d2, started at 03:49. It is the first clean-checkout run
in which every stage of revision A runs at one commit: the ECO's later rounds on the extracted wires (record *ECO
sizing on the extracted wires*), the fill under the spares' blockages in the ECO's last round, and the branch buffer
of the priority net (``flow/prio_branch.tcl``, record *Revision B timing*, run H1) are all in it. At 04:43, during
its global route, the clone was brought to commit 4e8448d, which changes only ``flow/revb_eco.tcl``; no stage of
revision A reads that file, so revision A's database is that of a clean build of either commit. Threads as pinned
in the flow: 7 for the stages up to the global route, 14 for routing and the ECO. Other runs shared the machine
for most of it (runs H1 to H3 and their sign-offs), so its stage times are longer than run K6's.

Stages
------

Each stage's end is the log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ====== ====== ====== ======== ====== ==================================================================
stage            ends   min    setup  TNS      hold   notes
================ ====== ====== ====== ======== ====== ==================================================================
synth            03:50  1
floorplan, pdn   03:51  1
global place     04:07  16                            as run K6: 231 channel branch buffers, 759 tie cells
spares           04:08  1
detail place     04:11  3
cts              04:28  17                            ``lite_clk`` mean arrival 0.001 ns before ``clk``'s, legalized
post_cts         04:30  2
global_route     04:43  13                            0 congested gcells
detail_route     08:06  203                           run K6's passes exactly (44,892 violations at the first, 7 at the
                                                      end); its database is byte for byte run K6's
extract          08:07  1      -0.22  -2.08    +0.01  the flow's own extraction, read at the ECO's start
eco1             08:36  29     +0.13  0.00     +0.08  12 SRAM outputs buffered, the priority net's branch buffer
                                                      (``prio_branch10752`` at 2,006, 554 um, below ``wire5847``);
                                                      63 new cells, 24 sized or moved, 210 nets routed again, 7 nets
                                                      mended by an antenna round; 0 router violations
extract_eco1     08:37  1      -0.03  -0.04    +0.02  read at the second round's start
eco2             08:45  8      +0.05  0.00     +0.06  2 cells sized, 5 nets routed again, 0 router violations; 1,307
                                                      one-row blockages removed before the fill
final            08:45  0
================ ====== ====== ====== ======== ====== ==================================================================

From the clean checkout to the final database revision A took 4 h 56 min, against run K6's 3 h 34 min; the
detailed route alone took 203 minutes against 127, with up to 28 threads of other runs on the machine's 15
cores. Run K7's final database is byte for byte that of run H1 (record *Revision B timing*), which ran the same
ECO on run K6's detailed route, and the final DEF and netlist match too; only the GDS header's date differs.

Sign-off
--------

``make signoff``'s sign-off of revision A started at 08:45 and ended at 09:31 (46 minutes, beside revision B's
ECO):

::

    PASS  slack        39 of 39 items passed, 454 s
    PASS  drc          3 of 3 items passed, 2715 s
    figures: ... power_mw=77.934 period_ns=8.51 setup_slack_ns=0.16084 hold_slack_ns=0.04177 ...
    SIGNOFF PASS trammel_gfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.161 ns at the slow corner (``u_fetch.slot_data[156]``), +1.869 ns typical and +2.600 ns fast; hold
+0.042 ns at the fast corner, +0.115 ns typical, +0.231 ns slow, and +0.094 ns in shift. The path from
``u_regs.core_prio`` to the bank addresses keeps +0.214 ns, against +0.368 ns in run K6b without the branch buffer.
IR drop is 0.176 % (2.11 mV), power 77.93 mW at the typical corner with the workload's activity (43.78 mW in the
clock network, 6.31 mW in the SRAMs), clock-pin slew 43.8 ps, port skew 0.156 ns, and DRC, LVS, antenna,
routing, equivalence, gate-level simulation, bench, coverage and mutants pass. ``--record`` wrote revision A's
rows of ``runs/signoff.csv``.

The own checks on the same final database, run on run H1's copy while run K7's sign-off ran:

- scan shift: ``SCAN PASS``, 7,158 flip-flops on 8 chains;
- four-state start: ``XCHECK PASS``;
- clock skew on the sign-off parasitics: ``clk`` 2.291 to 2.685 ns, skew 0.394 ns, ``lite_clk`` 2.617 to 2.642
  ns, its mean 0.086 ns after ``clk``'s (``SKEW PASS``);
- floorplan on the spare stage's database: every check passes, 241 groups, 2.65 % of the logic cell area;
- spares' reach on the final database: 241 groups, every kind within 80 um of every one of 74,517 logic cells,
  2.33 % of the logic cell area (``spare_share`` stays listed).

Revision B
----------

``make layout-b`` ran beside revision A's sign-off and passed, as in run H1: its database is byte for byte run
H1's revision B (record *Revision B timing*, section *Branch buffer at the arbiter*), 10 gates (11 cells) for the
toggle and 20 gates (22 cells) for ``STATUS.OUTSIDE``, 78 changed nets routed with 0 violations, every held net
with its revision A wires, and the base-layer XOR empty. Run H1's sign-off of that database failed setup on the
path from ``CTRL.PRIO`` through the leader mux to the bank addresses:

::

    fail setup/func/slow_1p08V_125C: -0.38733 ns (at least 0), u_regs.core_prio$_DFFE_PN0N_/Q to
    bank[10].u_bank.sram.memory/A_ADDR[1]; 13 of 15319 endpoints miss, by 1.913 ns in all

``make signoff`` runs revision B's sign-off after revision A's own checks; in run K7 it was still to start when the working session ended, and the run was stopped there.

Not checked
-----------

Run K7's own checks are those of ``make signoff`` on its final database; the same checks ran on run H1's final
database, byte for byte run K7's, before them (``SCAN PASS``, ``XCHECK PASS``, ``SKEW PASS``, the floorplan
check and ``check-spares`` pass). The hand-off views of revision A were built on run H1's final database with run
H1's sign-off extraction, not run K7's. Revision B's sign-off in run K7 did not run (see above); its figures are run H1's on the same database. The current main's ECO (commit f17f944) was tried
only in runs H2 and H3 on run K7's detailed route, and revision A's sign-off was not run on it.
