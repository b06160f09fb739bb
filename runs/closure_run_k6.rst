Closure run K6 from a clean checkout
====================================

Run K6 is ``make signoff`` in a fresh clone of commit ddb62cd, started at 21:42 with nothing else running. It is
the first clean-checkout run with the replanned clock stage (record *Clock insertion delay and skew replanned at the
tree*), the spares' blockages (record *Spares' reach: blocking the rows no group reaches*), the macro outputs' 90 %
limit and the revision B ECO that finds its taps by structure and logic (record *Revision B timing*). During the
detailed route the clone was brought to commit 1c5b866, whose only flow change is the ECO's later rounds timing on
the extracted wires alone (record *ECO sizing on the extracted wires*); every stage up to the detailed route reads
the same inputs in both commits, and the ECO stages ran at 1c5b866. Threads as pinned in the flow: 7 for the stages
up to the global route, 14 for routing and the ECO. Run K6a is the sign-off of its first final database again,
with the pending rows that it had passed removed; run K6b is the ECO's second round again at commit 68d5c3a, which
fills the rows under the spares' blockages, and its sign-off, in the same clone (``make -o build/flow/eco1.odb -o
build/flow/eco1_extract.spef build/flow/final.gds``, then ``signoff run --record``).

Stages
------

Each stage's end is the log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ====== ====== ====== ======== ====== ==================================================================
stage            ends   min    setup  TNS      hold   notes
================ ====== ====== ====== ======== ====== ==================================================================
synth            21:43  1
floorplan, pdn   21:43  0                             starting utilization 53.08 %
global place     21:56  13                            231 channel branch buffers, 759 tie cells
spares           21:56  0                             241 groups, 0 cells out of reach; 1,307 row stretches beyond some
                                                      kind's reach blocked, 516,866 um2
detail place     21:58  2
cts              22:10  12                            4 trunk, 126 H-tree buffers, 64 taps (48 with sinks), 38 gate
                                                      buffers; 365 delay buffers, latest sink 2.859 ns on its estimate
post_cts         22:12  2      +0.03  0.00     +0.08
global_route     22:21  9      +0.03  0.00     +0.03  0 overflow; before its repairs -2.64 ns (TNS -306.77 ns); the
                                                      spares' pull moved 5, 1, 1 and 1 cells and none in its fifth round
detail_route     00:28  127                           44,892 violations at the first pass, 7 at the end of the main
                                                      route (23:59, 98 min); antenna rounds 100, 9 and 0 nets; 7 left
extract          00:29  1      -0.22  -2.08    +0.01  the flow's own extraction, read at the ECO's start
eco1             01:07  38     +0.13  0.00     +0.08  repair estimate; 12 SRAM outputs buffered, 9 setup and 31 hold
                                                      buffers, 24 cells sized, 16 pin swaps (62 new cells, 24 sized or
                                                      moved), 208 nets routed again, 11 diodes; 0 router violations
extract_eco1     01:08  1      -0.06  -0.06    +0.02  read at the second round's start
eco2             01:16  8      +0.03  0.00     +0.06  on the extracted wires; 2 cells sized up, 4 nets routed again, 0
                                                      router violations
final            01:16  0
================ ====== ====== ====== ======== ====== ==================================================================

From the clean checkout to the final database revision A took 3 h 34 min; the detailed route is still the longest
stage (127 minutes, against run K5's 123 and run K3's 189).

Sign-off of the first final database
------------------------------------

``make signoff``'s own sign-off started at 01:16. Its slack and electrical checks passed every item and failed
only on the pending rows that ``signoff/pending`` still held for them (``nothing fails under the pending row
trammel_gfs:slack: remove the row``). Commit d5e6eaa removed both rows; that sign-off was stopped after 10 minutes
and run again in the same clone at that commit with ``--out build/signoff_a2`` (run K6a, 01:26 to 02:14, 48
minutes beside revision B's ECO and sign-off), while ``make signoff`` went on with its own checks and revision B:

::

    FAIL  drc          3 of 5 items passed, 2831 s
            fail rule/NW.b: 27 of '5.1.NW.b : Min. NWell space or notch (same net). NWell regions separated by less than this value will be merged. is 0.62 um' at (1702.08, 322.12) in trammel_gfs, (2416.80, 758.57) in trammel_gfs, (2418.72, 788.81) in trammel_gfs and 24 more
            fail rule/pSD.k: 3 of 'Min. pSD area (µm²) = 0.25' at (521.04, 884.52) in trammel_gfs, (1703.76, 317.52) in trammel_gfs, (2569.68, 113.40) in trammel_gfs
    figures: ... setup_slack_ns=0.19268 hold_slack_ns=0.041773 ...
    SIGNOFF FAIL trammel_gfs (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passes: setup +0.193 ns at the slow corner (+1.869 typical, +2.600 fast), hold +0.042 ns at the
fast corner (+0.115 typical, +0.231 slow; shift +0.094 ns), no slew, capacitance or fanout miss (worst SRAM output
58.36 fF against 64), clock-pin slew 43.8 ps, port skew 0.157 ns, IR drop 0.176 %, routing, antenna and LVS.

The five boxes that the report names, read on the database, lie in the spare stage's one-row blockages: the boxes at (1702.08, 322.12), (2416.80, 758.57),
(2418.72, 788.81), (521.04, 884.52) and (2569.68, 113.40) each sit on stretches of 0.96 to 2.88 um that a hard
blockage covers and no fill cell fills, between fill cells and flip-flops, so the NWell of the cells on either side
stands less than 0.62 um apart and a lone one-site fill cell leaves a pSD piece under 0.25 um2. The other 25 boxes
were not read one by one. Run K5b, without these blockages, passed DRC. Commit 68d5c3a removes the one-row blockages in the ECO's last round before its fill.

The own checks of the same ``make signoff``, on the first final database:

- scan shift: ``SCAN PASS``, 7,158 flip-flops on 8 chains, 91 s;
- four-state start: ``XCHECK PASS``;
- clock insertion delay and skew on the sign-off parasitics: ``SKEW PASS``, clk 2.291 to 2.685 ns (mean 2.543,
  skew 0.394 ns, latest ``u_solver.h[11]``), ``lite_clk`` 2.617 to 2.642 ns, its mean 0.086 ns after clk's
  (run K5b: 3.121 and 0.878 ns);
- floorplan check on the spare stage's database: all checks pass (53.1 %, 241 groups, every kind within 80 um);
- spares' reach on the final database (``make check-spares``): passes, every kind within 80 um of every one of
  74,516 logic cells, spare cells 2.33 % of the logic cell area (run K5b: two cells 83 to 84 um away).

The hand-off views (``make views`` with ``HANDOFF_THREADS=1``) were built from this first final database and the
stopped sign-off's parasitics, and ``make views-check`` passes on them. The views' own timing on the kit's
libraries reads setup +0.041 ns at the slow corner and hold +0.025 ns at the fast corner.

Run K6b
-------

Run K6b ran the ECO's second round again from run K6's first round (02:22 to 02:31 with ``make final``) at
commit 68d5c3a. It repeated run K6's repair (0 new cells, 2 cells sized, 4 nets routed again, 0 router
violations) and removed the 1,307 one-row blockages before its fill. Its sign-off (02:31 to 03:14, 43 minutes):

::

    PASS  drc          3 of 3 items passed, 2583 s
    figures: ... setup_slack_ns=0.19268 hold_slack_ns=0.041773 ...
    SIGNOFF PASS trammel_gfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are run K6a's but for DRC: setup +0.193 ns, hold +0.042 ns, IR drop 0.176 % on VDD (2.11 mV) and
0.119 % on VSS (1.43 mV), 77.93 mW at the typical corner with the workload's activity (43.78 mW in the clock
network, 6.31 mW in the SRAMs). It wrote revision A's rows of ``runs/signoff.csv``; revision B's rows there are run
T16's. The own checks on run K6b's final database, run by hand with the same targets as ``make signoff``: ``make
check-spares`` passes (241 groups, every kind within 80 um of 74,516 logic cells, 2.33 %), ``make skew`` on run
K6b's sign-off parasitics reads run K6's figures (``SKEW PASS``), ``scripts/xcheck.sh`` passes, and the scan shift
of its final netlist passes (``SCAN PASS``). The floorplan check reads the spare stage's database, which run K6b
did not change.

Not checked
-----------

Run K6b is not one clean-checkout run of one commit: its second ECO round and sign-off ran at commit 68d5c3a on run
K6's first round, whose stages ran at commits ddb62cd and 1c5b866. Revision B was built on run K6's first final
database (run T16), not on run K6b's. The hand-off views were built from run K6's first final database. Of the 30
DRC boxes of run K6a only the five that the report names were read on the database.
