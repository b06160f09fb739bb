Detailed route of the closure flow
==================================

Run H1 (record *Repair order at the global route*) was the first global route of the current flow with no overflow
and setup nearly met, so its detailed route was run to measure the route's time and where its violations lie
(``flow/detail_route.tcl`` at 8 threads, beside other runs at 4 to 8 threads, from 11:56).

Violations by pass
------------------

::

   run H1  43293 22988 21589 3278 996 627 401 318 195 150 135 116 110 97 85 85 18 18 17 17 17
   run D1  42685 21381 20117 4401 2123 1275 1030 757 524 426 147 121 92 55 45 44 44 84 15 13 13 ...

The passes converged faster than run D1's from the fourth on, and the 20 passes ended at 17 violations after about
2 h 02 min, with 7,186,724 um of wire. From the 12th pass on the router used one or two cores.

Where the violations lie
------------------------

The router wrote its first report after the second pass (``-drc_report_iter_step``; the first pass writes none).
``make drc-map`` counts and draws it:

======================== ======== ======== ======== ======== ========
area                     Metal2   Metal3   Metal4   Metal5   total
======================== ======== ======== ======== ======== ========
crossbar column          7,997    743      1,283    160      10,183
east region              5,667    238      156      22       6,083
loader strip             958      40       59       0        1,057
bank channels            201      44       3        77       325
over a macro             55       0        0        0        55
strips north and south   0        0        0        1        1
======================== ======== ======== ======== ======== ========

The report lists 17,704 of the pass's 22,988 violations (10,000 shorts and 7,690 spacing faults). Nine tenths lie in
the crossbar column and east of it, three quarters on Metal2, where the cells stand at a median density of 0.66 of
a 50 um bin (0.83 at the 90th percentile) against 0.20 in the loader strip. The channel mouths and the macros take
few.

.. image:: ../doc/images/drc_map_h1.png
   :width: 700

Heavier cuts east of the array
------------------------------

Run R1 took run H1's tree through the global route with cuts of 65, 50, 15 and 15 % on Metal2 to Metal5 east of the
bank array, over the 40, 30, 0 and 0 % elsewhere. The global route still overflowed after its 50 extra iterations and
was stopped after 52 minutes. The cuts east of the array stay as they were; with the passes above converging by the
fourth, the route's time lies more in the first three passes and in the antenna rounds than in a long tail.

Antenna round
-------------

After the 20 passes, 92 nets broke an antenna rule. The first round put 119 diodes beside their gates, and the
repair's legalization moved neighbouring cells to fit them. The route that followed started from 10,969 violations
(run D1: 1,360) and stopped in its fourth pass on DRT-0206: 133 nets had pins that their guides missed (spare
flip-flop outputs, two clock leaves, repair buffers). The stage writes its database only at the end, so the route
was lost. The stage now saves the route before the antenna rounds (``detail_route_main.odb``), and the rounds place
their diodes with every other cell locked; on run H1's global route that placed 19 diodes with no cell moved and
took the nets breaking the rule from 17 to 1.

Run C3's detailed route (record *Clock branches through the bank array*) was started with the changed stage at 12
threads; its first pass left 42,890 violations.

Run C3: the first complete route of the current flow
----------------------------------------------------

Run C3's global route (record *Clock branches through the bank array*) was routed in detail by the changed stage at
12 threads. Its passes::

   42890 22423 20922 2458 708 347 203 136 52 46 16 15 15 4 4 4 0

The route ended clean after 17 passes in 46 minutes, with 7,085,500 um of wire. 104 nets then broke an antenna rule.
The rounds placed 208, 10 and 2 diodes with every other cell locked, and their routes started from 5,997, 604 and 99
violations and ended clean each time; one net still breaks the rule after the third round. The stage took 1 h 13 min
in all. ``make final`` wrote its GDS from the routed database, with no ECO.

The flow's own extraction (OpenRCX with the kit's rules, slow corner scaled by 1.12, fast by 0.88) gives:

========================================== ==================== =========================
figure                                     run D1 (sign-off)    run C3 (own extraction)
========================================== ==================== =========================
setup, slow corner                         -6.98 ns             -0.52 ns (TNS -7.52 ns)
hold                                       -0.54 ns             -0.06 ns (3 endpoints)
clock insertion, latest sink               4.076 ns             3.167 ns
clock skew                                 1.964 ns             1.003 ns
``lite_clk`` mean from the ``clk`` mean                         +0.716 ns
trunk, pin to its last buffer                                   0.902 ns
slew, capacitance, fanout misses           1,093, 698, 3        0, 1, 19
========================================== ==================== =========================

The setup misses are the crossbar's select to its slot registers (-0.52 ns, 7 endpoints), the stall path into the
clock-gate copies (-0.45 ns), a lane's bank pick to the SRAM address (-0.34 ns, 12), the AXI4-Lite read address to
the read data (-0.21 ns) and a lane's first select to its current and line registers (-0.20 ns). The fanout misses
are diodes of the antenna rounds on nets that the repairs had already filled to 8 loads (up to 13). The trunk reads
faster on the extraction than on the placement estimate (0.965 ns); the skew comes from one early sink, lane 1's tile
memory at 2.164 ns, which the balancing left 0.84 ns early on the legalized tree. The ECO stage, which repairs on the
extraction and routes the changed nets, was not run on it.

Clock runs C4 and C5
--------------------

Run C4 is the full tree stage of this commit, the ``lite_clk`` trim included, on run P1's placement, to the global
route: setup -0.04 ns, hold +0.02 ns, the floorplan check passing, and on the placement estimate ``clk`` from 2.229 to
3.026 ns with ``lite_clk`` 0.21 ns after the ``clk`` mean (0.63 ns before the trim). Run C5 added a second balancing
pass on the legalized tree: the skew on the estimate fell to 0.213 ns, but setup on the global route fell to -0.22
ns on the stall path, because the pass lifted the registers that launch it while the clock-gate copies that capture
it stay on their taps' macro trees, about 1 ns earlier. The pass was not kept; the gating level is the next change.

Sign-off run on run C3
----------------------

``signoff run signoff/trammel_gfs.toml`` was run on run C3's routed database (final views written from the routed
database without the ECO, in run C3's build folder, not from a clean checkout and not recorded). Its verdicts::

   PASS  lock, design, size, structure, placement, grid, equiv, bench, crossings, coverage, parasitics, power,
         corners, gatesim, macros, exceptions, constrained, sdc, routing, ir, mutants, lvs, rtl
   OPEN  electrical   16 of 19 items passed
   OPEN  slack        36 of 39 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  clocks       16 of 17 items passed (only on the pending row, which nothing fails under)
   PASS  drc          3 of 3 items passed (30 min; SRAM insides as black boxes, density not checked)
   FAIL  record       10 of 17 items passed (runs/signoff.csv holds run D1's figures)

Its misses:

- slack: setup -0.43 ns at the slow corner, ``u_fetch.select_onehot[56]`` to ``u_fetch.slot_data[316]``, 19 of
  15,306 endpoints, 2.61 ns in all; hold -0.015 ns at the fast corner at ``bank[5]``'s write data (2 endpoints) and
  -0.003 ns in shift at a scan input; the typical corner meets setup.
- electrical: ``fanout10435/X`` at 309 fF against 300 fF in both modes, and ``scan_in[2]`` to ``scan_in[6]`` meet
  the shift hold repair's delay cells with no port buffer between. No slew miss, and the antenna diodes count as
  capacitance rather than fanout.
- antenna: ``net4119`` on Metal4 at ``fanout4117/A``, ratio 217.17 against 200.
- clocks: every clock item passes, so the pending row on clock-pin slew is removed.

The ECO stage on run C3 (``make eco`` at 6 threads, beside the sign-off run) repaired on the flow's extraction:
109 buffers in 146 nets and 106 resized cells for slew, capacitance and fanout, then 6 buffers and 61 resized cells
for setup; setup -0.52 -> +0.05 ns and hold -0.06 -> +0.08 ns on the repair's estimate, 242 new cells, 159 cells
resized or moved and 823 nets to route again. Its route went from 10,925 violations to none in 13 passes (about
38 minutes), and two antenna rounds took 30 nets to none. ``signoff run --only
parasitics,slack,electrical,clocks,antenna,routing`` on its final views:

- slack: setup -0.20 ns on 5 endpoints (a lane's bank pick to ``bank[11]``'s address), hold -0.012 ns on one
  endpoint in both modes (``u_regs.event_stretched[1]`` to ``u_regs.status[1]``);
- electrical: ``bank[1]``'s ``A_DOUT[52]`` at 64.1 fF against 64 fF, and ``scan_in[5]`` without a port buffer;
- clocks and antenna pass;
- routing fails: 42 clock trunk and H-tree nets are open (``clk_trunk_0_net``: ``clk_trunk_1/A`` does not reach
  ``clk_trunk_0/X``) with 72 minimum-area faults on them, and the parasitics check fails on the same 42 nets.

The ECO's route broke the trunk nets, which carry the double-width rule: the router of the ECO session rerouted
parts of them and left them open. The ECO stage must keep those nets out of its route (or route them with their
rule) before its result can be signed off.
