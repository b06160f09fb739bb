Revision B timing
=================

Revision B's sign-off on run K4b's layout failed setup, the electrical limits, the antenna rule, routing, DRC and
LVS (record *ECO on run K3's detailed route*). These runs (T1 to T8) took ``flow/revb_eco.tcl`` on the same
database, run K4b's ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` copied into ``build/flow``, with
``make layout-b`` and ``signoff run signoff/trammel_gfs_b.toml``, four threads each, beside another sign-off on the
machine.

Cause
-----

Every failing path ran through a single-drive spare cell on a long net. Sign-off's slow-corner report of run K4b:

::

    -3.5442   lane[1].u_lane.center_y_8[14]$_DFF_PN0_/Q to spare_215_flop/D
         2  444.1141    5.6385    4.4185   11.8174 ^ spare_207_nor2/Y (sg13g2_nor2_1)
    -2.1185   spare_98_flop/Q to bank[10].u_bank.sram.memory/A_ADDR[1]
         4  186.8442    0.9632    1.0299    3.9206 v spare_98_flop/Q (sg13g2_sdfrbpq_1)
         2  235.9766    1.5376    1.6139    5.5345 ^ spare_98_inv/Y (sg13g2_inv_1)
    -0.9518   s_axil_araddr[2] to u_regs.s_axil_rdata[5]$_DFFE_PN0P_/D
         1  103.2207    2.0473    1.6763   17.8445 ^ u_regs.cell_500/Y (sg13g2_a221oi_1)

The OR of the lanes' ``outside`` flags sat beside the lanes and drove 2,000 um to the stretch flip-flops at the
registers. The toggle flip-flop sat at the conflict compare and its Q and inverse ran 1,100 um to the leader mux,
on a path that kept 0.38 ns in revision A. The spares picked for the read path stood 350 to 380 um from the
registers, because most spare outputs there lie under other nets' Metal2. The route faults had a cause of their
own: the held nets' copies left out the router's 123,320 patches, which the wire path iterator does not return,
so the route laid ``revb_set_n`` across a Metal3 patch of ``net6189``.

Fix
---

- The toggle flip-flop, its inverters and the leader mux stand in one spare group beside ``wire5799``, the root of
  the arbiter's priority tree. A MUX2 230 um east of them forms the toggle's next state from the toggle's inverse
  and a NAND2 copy of the conflict. The copy is taken from the compare's buffered outputs where they pass the
  channel under banks 2 and 3 (``net9389``, ``net1029``), so that revision A's ``u_fetch.conflict`` net keeps its
  load and its route, and it is carried west on 4 inverters.
- The OUTSIDE events are stretched beside lane 1 on two MUX2 cells wired as OR gates, with both flip-flops there.
  The stretched event runs to the registers on 10 inverters. STATUS's next state is a MUX2 selected by the set.
- Repeaters are the quickest chain of free spares within 100 um of a path through the channels, at most 300 um a
  hop and an even number of them. The slow-corner Liberty gives about 1.9 ps/um for an inverter driving its own
  wire, 2.5 for a NAND2 and 2.8 for a NOR2 at any spacing, so inverters are preferred and a NAND2 or NOR2 is wired
  as one only where no inverter stands.
- An input takes the nearest net of its signal's buffer tree that stays within the fanout limit of 8.
- Held nets carry their patches, read from the DEF by ``scripts/def_patches.py``. A spare output needs 0.71 um of
  its height clear of other Metal2, room for two via positions.
- After the route, ``flow/revb_check.tcl`` runs the router's checker on the written database over every 200 um
  tile that a changed net crosses, and ``make eco-b`` counts its faults.

Runs
----

==== ======================================================= ==========================================================
run  change                                                  result
==== ======================================================= ==========================================================
T1   toggle at the leader, repeaters at fixed points         ``eco-b`` fails: a NAND2 output 0.13 um from a clock
                                                             net's Via2
T2   0.71 um clear on spare outputs                          setup -1.598 ns on 1 endpoint (``spare_47_flop/D``):
                                                             ``u_fetch.conflict`` rerouted from 782 to 1,198 um, its
                                                             gate drove 203 fF against 141; one routing fault
T3   conflict copied from the compare's outputs, quickest    setup -0.336 ns on the same endpoint
     chain of repeaters
T4   copy taken in the channel, route check in the ECO's     slack, electrical, antenna pass; the check finds nothing,
     own session                                             but sign-off finds the routing fault of run K4b at
                                                             2290.08, 1172.41 um again
T5   route check on the written database                     check finds the fault, one route round clears it;
                                                             seven checks pass, but the NOR2 of the OUTSIDE events
                                                             drives a 737 um detour, and its flip-flop keeps 0.130 ns
T6   OUTSIDE events on MUX2 OR gates                         check finds the same fault three times; stopped
T7   patch names split as text                               check finds nothing; seven checks pass
T8   commit fa30152, whole sign-off                          see below
==== ======================================================= ==========================================================

In run T4 the check ran in the ECO's own session, where the router's copy of the block still held the other nets
as special, and saw what the route had seen. In run T5 it ran on the written database in a session of its own,
found the fault that the route had passed, and an obstruction over it cleared it once.
In run T6 it came back on the same wire after each of three rounds. The patches of 8,204 nets whose names hold
brackets had been dropped, since reading a table line as a Tcl list strips their backslashes, so the patch of
``lane[0].u_lane.center_y_8[14]`` beside the fault was never held. With it held, the route keeps clear. The
reroutes round an obstruction are not kept, since the router keeps its own copy of the block within a session.
The rows of ``runs.csv`` for this record are runs T2, T3 and T8.

Before and after
----------------

Slow corner, functional mode, from sign-off's ``sta.tsv`` (runs T7 and T8 give the same figures):

=============================================== ============ ============ ============
endpoint, slack in ns                           revision A   run K4b      run T8
=============================================== ============ ============ ============
OUTSIDE stretch flip-flop D                     none         -3.544       +2.491
OUTSIDE delay flip-flop D                       none         -2.820       +2.650
``bank[10]`` ``A_ADDR[1]``                      +0.367       -2.118       +0.253
``lane[0]`` hold gate enable                    +0.312       -1.172       +0.202
``u_regs.s_axil_rdata[5]`` D                    +0.608       -0.952       +0.624
toggle flip-flop D                              none         +1.850       +0.372
``u_regs.status[5]`` D                          +4.749       +3.147       +0.931
=============================================== ============ ============ ============

The path into ``bank[10]`` now starts at ``u_regs.core_prio`` and passes the leader mux's select, which costs it
0.11 ns of revision A's margin. The hold gate's enable loses 0.11 ns to the new loads and routes of the two
tapped nets.

Run T8 is ``make layout-b`` at commit fa30152 (the ECO 7.5 minutes, its route check 2.3 of them), then
``signoff run signoff/trammel_gfs_b.toml --out build/so_b_full -j 4 --record`` (63 minutes) and the scan shift on
its netlist:

::

    PASS  slack        39 of 39 items passed, 2186 s
    PASS  routing      6 of 6 items passed, 3263 s
    PASS  drc          3 of 3 items passed, 3351 s
    PASS  lvs          13 of 13 items passed, 1230 s
    SIGNOFF PASS trammel_gfs_b: 30 passed; not applicable: rebuilt, levels, faults, record
    revb_gates: toggle_change: 11 cells (2 nand2, 1 nor2, 5 inv, 2 mux2, 1 flop), 10 gates
    revb_gates: outside_change: 20 cells (5 nand2, 1 nor2, 9 inv, 3 mux2, 2 flop), 18 gates
    xor_base: PASS every layer below Metal1 is identical
    SCAN PASS

================================= ================================================ ================================
check                             run K4b                                          run T8
================================= ================================================ ================================
verdict                           SIGNOFF FAIL, 23 passed                          SIGNOFF PASS, 30 passed
setup, slow corner                -3.544 ns, 129 of 15,305 endpoints, TNS          +0.112 ns (revision A's
                                  -133.4 ns                                        ``s_axil_rdata[30]`` path)
hold, fast corner                 +0.071 ns                                        +0.071 ns
capacitance                       ``spare_207_nor2/Y`` 444.1 fF (at most 300)      63.71 fF at an SRAM output
slew                              5.668 ns at ``spare_215_inv/A`` (at most 2.507)  0.5065 ns at an SRAM input
fanout                            ``fanout2863/X`` 9 (at most 8)                   none over 8
antenna                           ``u_regs.status[5]``, ratio 278.38 on Metal4     no net
routing                           1 short, 2 Metal2 spacing faults                 0
DRC                               2 M2.b                                           0
LVS                               1 short (net6189 with ``revb_set_n``)            0
``make eco-b``                    fails on ``u_regs.status[5]``'s antenna          passes, 0 faults in 39 tiles
gates (cells), toggle             3 (4)                                            10 (11)
gates (cells), OUTSIDE            11 (13)                                          18 (20)
changed nets                      42                                               71
================================= ================================================ ================================

Equivalence, frozen (0 cells added, removed, resized or moved), gate-level simulation, bench, coverage, mutants
(28 of 30, 19 of 20), IR and the clock checks pass in run T8 as in run K4b. ``--record`` wrote run T8's figures
over run K4b's revision B rows in ``runs/signoff.csv``.

Not checked
-----------

Only revision B was built; revision A's database is run K4b's as it was. ``make signoff`` was not run as a whole
with this ECO, so revision B's sign-off stands on run K4b's database copied in, not on a clean checkout, and the
own checks that ``make signoff`` runs for revision A (clock skew, floorplan, spare reach, four-state start) were not
repeated. The route check covers the tiles that the changed nets cross, not the whole block; the sign-off's
routing check covers the rest. The conflict copy's taps add a load to two of revision A's nets on the lanes'
hold-gate path, whose margin fell from 0.312 to 0.202 ns. The hand-off views were not built again for revision B.

Taps found by structure (runs T9 to T15)
========================================

Run K5's layout is a clean build of commit 54ef485's RTL. On it the ECO stopped before it changed anything:

::

    Error: revb_eco.tcl, 107 revb_eco: conflict_b (net1029) is not driven from wire*

The script named six revision A signals by the names that synthesis and the resizer gave them in run K4b. On run
K5's layout ``net1029`` is an output packer net, and ``net9389`` feeds three lane gates. The four synthesized
names (``_40694_``, ``_40158_``, ``_40289_``, ``_40327_``) still exist there and drive the same ``u_regs`` cells,
since the register unit's netlist did not change, but any change to that unit renames them.

Fix
---

Ports, registers and the nets that the RTL keeps are still found by name. Every other signal is found from them,
and the ECO prints what it found:

====================== ========================================================== ============= =============
signal                 found as                                                   run K4b       run K5
====================== ========================================================== ============= =============
``conflict_a``,        each input of ``u_fetch.conflict``'s NAND2, followed up    ``net9389``,  ``net10584``,
``conflict_b``         its buffers to the compare output; the net of that tree    ``net1029``   ``net10586``
                       with room for a load and a pin nearest the east end of
                       the channel under banks 2 and 3 (from ``bank[1]`` and
                       ``bank[3]``)
``core_hold_n``        the ``u_regs`` gate whose Liberty function over            ``_40694_``   ``_40694_``
                       ``core_hold`` is its inverse
``status_or_irq_en_n`` the ``u_regs`` gate that is low exactly when               ``_40289_``   ``_40289_``
                       ``s_axil_araddr[11:3]`` is 1, over all 1,024 values of
                       ``s_axil_araddr[11:2]``
``status_kept``        the net on ``u_regs.status[5]``'s D                        ``_40158_``   ``_40158_``
``read_kept``          the gate of ``u_regs.s_axil_rdata[5]``'s cone, at most     ``_40327_``   ``_40327_``
                       three gates deep, that reads ``u_regs.irq_enable[5]``
====================== ========================================================== ============= =============

The conflict's copy stands between its two tap pins, where it stood beside ``u_fetch.cell_7363``, an instance
name of run K4b's. The logic search evaluates each ``u_regs`` net over every combination of its sources at once,
one bit a combination, through the cells' Liberty functions, in a few seconds. Sign-off's equivalence check proves
the taps, so a wrong one fails there.

Run K5's lane flags stand 450 um east of run K4b's, and the stretched event ran on 12 repeaters (about 7.0 ns by
the script's estimate) to the registers. The OUTSIDE events are now stretched where the stretched event enters the
channel between banks 4 and 5 and banks 6 and 7, and the pulse, which kept 2.5 ns in run T8, covers the way from
the lanes. The stretched event then runs on 8 repeaters (about 5.6 ns). A guard also keeps every net below a
takeover from serving as a copy of the old signal.

Runs
----

==== ======== ======== ======================================================== ================================
run  layout   commit   change                                                   result
==== ======== ======== ======================================================== ================================
T9   run K5   e2a410b  taps and synthesized nets found by structure and logic   clean route; the conflict on 8
                                                                                repeaters (about 4.4 ns), the
                                                                                stretched event on 12 (7.0 ns)
T10  run K4b  e2a410b  same                                                     run T8's taps, spares and
                                                                                gates; ``layout-b`` passes
T11  run K5   658f26a  a leader mux beside each load of the net that brings     5 shorts on ``revb_leader``;
                       prio into the arbiter, the toggle in the crossbar, the   toggle D -2.56 ns, bank
                       OUTSIDE events stretched at the channel                  addresses -2.09 ns
T12  run K4b  658f26a  same                                                     ``layout-b`` passes, 6 and 18
                                                                                gates; sign-off stopped
T13  run K5   42a4a06  the first route's faulty nets routed again on lifted     the same 5 shorts; stopped
                       guides
T14  run K5   6af0118  leader at the topmost buffer again, OUTSIDE events       SIGNOFF FAIL, see below
                       stretched at the channel
T15  run K4b  6af0118  same                                                     SIGNOFF PASS, see below
==== ======== ======== ======================================================== ================================

Run K5's compare stands 700 um farther from the leader at ``wire5847`` than run K4b's does, so runs T11 to T13
tried leaders in the crossbar, one beside each load of the net that brings prio into the arbiter, with the toggle
beside the busiest one. Timed with the flow's own extraction (``flow/extract.tcl``) and OpenSTA at the slow
corner, not by sign-off, run T11 missed by far more than the toggle alone, because the new nets in the crossbar
ran up to 4.4 times their span:

======================== ============ ==========
net (run T11)            routed, um   span, um
======================== ============ ==========
``revb_conflict_copy_2`` 1,241        282
``revb_leader``          1,123        166
``revb_conflict_copy_1`` 821          199
``revb_toggle_copy_1``   607          256
======================== ============ ==========

::

    spare_111_flop/D (sg13g2_sdfrbpq_1)    10.670   13.230   -2.560 (VIOLATED)
    bank[10].u_bank.sram.memory/A_ADDR[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)   11.642   13.731   -2.089 (VIOLATED)

Routed again over Metal4 and Metal5 in run T13, ``revb_leader`` kept its five shorts where it reaches
``fanout5843``'s input. The crossbar leaders were dropped, and runs T14 and T15 place the leader as run T8 did.

Results
-------

Both runs are ``make layout-b`` and ``signoff run signoff/trammel_gfs_b.toml --out build/so_b -j 4`` at commit
6af0118, run T14 on run K5's database and run T15 on run K4b's, each copied into its own checkout. Run T14
(``make layout-b`` 11 minutes, sign-off 64 minutes):

::

    PASS  antenna      1 of 1 items passed, 362 s
    PASS  frozen       7 of 7 items passed, 381 s
    PASS  lvs          13 of 13 items passed, 1325 s
    FAIL  electrical   17 of 19 items passed, 1939 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst bank[1].u_bank.sram.memory/A_DOUT[62] 64.24 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst bank[1].u_bank.sram.memory/A_DOUT[62] 64.24 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 1943 s
            fail setup/func/slow_1p08V_125C: -1.2148 ns (at least 0), lane[1].u_lane.request_addr[31]$_DFF_PN0_/Q to spare_54_flop/D; 3 of 15319 endpoints miss, by 1.371 ns in all
    PASS  routing      6 of 6 items passed, 2685 s
    PASS  equiv        6 of 6 items passed, 2832 s
    PASS  drc          3 of 3 items passed, 3314 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: -1.2148, recorded as 0.11232 (within 0.17)
    SIGNOFF FAIL trammel_gfs_b (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

Run T15 (``make layout-b`` 11 minutes, sign-off 64 minutes):

::

    PASS  frozen       7 of 7 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 1227 s
    PASS  antenna      1 of 1 items passed, 1240 s
    PASS  lvs          13 of 13 items passed, 1299 s
    PASS  electrical   19 of 19 items passed, 2193 s
    PASS  slack        39 of 39 items passed, 2195 s
    PASS  routing      6 of 6 items passed, 2912 s
    PASS  drc          3 of 3 items passed, 3364 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trammel_gfs_b: 31 passed; not applicable: rebuilt, levels, faults

Run T14's ``record`` check fails because ``runs/signoff.csv`` holds run T8's setup slack; ``--record`` was not
given, so neither run wrote its figures there.

Slow corner, functional mode, from sign-off's ``sta.tsv`` (revision A's figures are its own sign-off's):

============================== ======== ======== ======== ========
endpoint, slack in ns          K4b, A   T15      K5, A    T14
============================== ======== ======== ======== ========
toggle flip-flop D             none     +0.362   none     -1.215
OUTSIDE delay flip-flop D      none     +2.423   none     +2.943
OUTSIDE stretch flip-flop D    none     +2.260   none     +2.729
``u_regs.status[5]`` D         +4.749   +0.889   +4.435   +0.933
``u_regs.s_axil_rdata[5]`` D   +0.608   +0.624   +1.063   +1.065
``lane[0]`` hold gate ``r56``  +0.453   +0.376   -0.021   -0.097
``lane[0]`` hold gate ``r51``  +0.911   +0.835   +0.016   -0.059
worst bank address pin         +0.241   +0.237   +0.209   +0.038
============================== ======== ======== ======== ========

Spare cells of each change (``make gates-b-used``):

========== ========================== ==========================
layout     toggle change              OUTSIDE change
========== ========================== ==========================
run K4b    10 gates (11 cells)        18 gates (20 cells)
run K5     14 gates (15 cells)        16 gates (18 cells)
========== ========================== ==========================

Run T15 keeps run T8's taps and spares but for the OUTSIDE delay flip-flop, which moved from beside the pulse to
the channel. The two OUTSIDE flip-flops lose 0.23 ns of run T8's margin to the longer pulse, STATUS.OUTSIDE 0.04 ns
and the toggle 0.01 ns.

Run K5's toggle path misses by 1.215 ns, and neither geometry tried closes it: the toggle must stand within reach
of the leader, whose bank address path keeps 0.04 ns, and the conflict must cover the way there in one cycle. The
compare output reaches its tap at 6.97 ns, and the copy runs 1,900 um on 8 inverters to the toggle beside
``wire5847``, 3.73 ns on the kit's weakest cells:

::

       6.9653 ^ rebuffer10586/X (sg13g2_buf_16)
       7.5836 v spare_229_nand2/Y (sg13g2_nand2_1)
      11.3099 v spare_50_inv/Y (sg13g2_inv_1)
      11.7576 v spare_54_flop/D (sg13g2_sdfrbpq_1)
      10.5428   data required time

The rows of ``runs.csv`` for this section are runs T14 and T15. The taps ``net10584`` and ``net10586`` also feed the
conflict's own NAND2, so their new loads slow revision A's lane hold gate path, which already missed by 0.021 ns on
this layout, to -0.097 ns, and a second gate of that lane to -0.059 ns. The SRAM output capacitance (``bank[1]``
``A_DOUT[62]``, 64.24 fF) is revision A's own and fails in revision B unchanged.

Run K6's layout (run T16)
-------------------------

Run T16 is revision B as ``make signoff`` builds it in run K6 (record *Closure run K6 from a clean checkout*), on
that run's first final database, at commit d5e6eaa of the same clone. ``make layout-b`` took 12 minutes and
passes: 86 changed nets routed with 0 violations (``net5846`` routed again with 7 guides lifted to Metal4 and
Metal5 for the antenna rule), 74,037 held nets with their revision A wires, 43 route-check tiles without a fault,
14 gates (15 cells) for the toggle and 20 gates (22 cells) for ``STATUS.OUTSIDE``, and the base-layer XOR empty
on all 5 layers. The taps are ``net10545`` and ``net10533``, 893 and 886 um from the channel, and the toggle stands
beside the leader mux at ``wire5847``'s input (925, 437). Run K6's placement is run K5's in these parts: the
prio tree's buffers and the conflict compare's driver stand where they stood.

::

    FAIL  slack        38 of 39 items passed, 442 s
            fail setup/func/slow_1p08V_125C: -1.8949 ns (at least 0), lane[0].u_lane.request_slot_valid[0]$_DFF_PN0_/Q to spare_56_flop/D; 1 of 15319 endpoints miss, by 1.895 ns in all
    FAIL  drc          3 of 5 items passed, 2996 s
            fail rule/NW.b: 27 of '5.1.NW.b : ...' (revision A's boxes)
            fail rule/pSD.k: 3 of 'Min. pSD area (µm²) = 0.25' (revision A's boxes)
    SIGNOFF FAIL trammel_gfs_b (not signed off): 28 passed; failed: drc, slack; not applicable: rebuilt, levels, faults, record

The DRC boxes are revision A's (record *Closure run K6 from a clean checkout*), since revision B keeps its fill.
Electrical now passes, and so do lane 0's hold gates: revision A's stall path has +0.193 ns on this layout. The one
miss is the toggle's D again. The conflict copy leaves its tap at 6.75 ns and runs about 1,830 um (Manhattan, through its cells) on 8 repeaters
from (2099, 1057) by way of (1953, 713) and (1823, 414) to the toggle, with a NOR2 and a NAND2 of 1-drive
strength among them at 0.78 to 0.99 ns each, and reaches D at 12.11 ns against 10.21 ns required. The scan shift of
revision B's netlist passes (``SCAN PASS``, 7,158 flip-flops on 8 chains, 85 s).

On this floorplan the toggle cannot stand both within reach of the leader and within one cycle of the compare: the
prio tree's only branch point that feeds the arbiter alone is ``wire5847``, about 1,050 um west of the arbiter's loads
at x 2,000 to 2,080 um, where the compare also stands. The cause lies in revision A's layout, which puts that
branch point half way between the register and the arbiter. A hook of revision A that keeps a buffer of prio's
tree beside the arbiter, as the last buffer before its branches, would let the leader and the toggle stand beside
the compare; it changes revision A's flow and has not been built.

Not checked
-----------

The scan shift through revision B's chains was run on run T14's netlist only (``scripts/scan_shift.sh`` on its
``final.v``, as ``make signoff`` runs it): ``SCAN PASS``, all 7,158 flip-flops on the 8 chains (seven of 1,008 to
1,009 on ``clk``, one of 97 on ``lite_clk``), each chain's zeros, ones and random pattern out as sent, in 79 s.
Run T15's netlist was not shifted. No taps off the conflict NAND2's own
path were tried on run K5's layout; the nearest (``net10583``, ``net10585``) stand 330 um farther from the channel,
so they would trade the hold gates' loss for more of the toggle's. Revision B's miss on run K6's layout stands in
``signoff/pending`` as ``trammel_gfs_b:slack``, as the latest layout of revision A that revision B was built on.

Branch buffer at the arbiter (runs H1 to H3)
============================================

Revision A's ECO now buffers the priority net where it reaches the arbiter (``flow/prio_branch.tcl``, in the first
round). The first buffer of ``ctrl_prio``'s tree whose loads all lie in ``u_fetch`` keeps its place, and its output
net moves to a new buffer, ``prio_branch``, which then drives the branches. Revision B's leader takes over the input
of the last buffer of a single chain below the register, so that the leader mux and the toggle stand where the
priority net branches into the arbiter. The conflict's taps are now the compare tree's nets nearest the leader's
takeover point, and the conflict copy runs straight to the toggle. A repeated net whose source reaches its sink
within one hop may now have no repeater.

Each run took run K6's detailed route (``detail_route.odb`` and ``eco_extract.spef``, the same as any clean build
of these commits up to that stage) into a checkout of its own, ran ``make build/flow/final.gds`` with the
earlier stages held and then ``make layout-b``, at the flow's thread counts, beside other runs.

==== ============================================ ===================================================================
run  branch buffer                                 result
==== ============================================ ===================================================================
H1   at the point of its loads' bounding box       revision A's database is run K7's (record *Closure run K7 from a
     nearest the buffer above it (2,006, 554 um),  clean checkout*); revision B: ``layout-b`` passes, toggle D
     commit a1056d2                                +0.176 ns, but the path from ``u_regs.core_prio`` to the bank
                                                   addresses misses by 0.387 ns on 13 endpoints
H2   beside the nearest spare MUX2 whose output    revision B: ``layout-b`` passes, toggle D +0.188 ns, the same path
     no other Metal2 comes within one spacing of,  misses by 0.052 ns on 1 endpoint
     and the ECO's routes kept off such outputs
H3   as run H2, with the loads beyond 300 um on    revision B: ``layout-b`` passes, every slack item passes, setup
     a second buffer beside the first, commit      +0.089 ns on revision A's own AXI4-Lite read path, the toggle D
     f17f944                                       +0.266 ns, the bank addresses from ``u_regs.core_prio`` +0.253 ns
==== ============================================ ===================================================================

In run H1 the buffer stood at (2,006, 554) um, but the nearest spare MUX2 whose output had room for a via was
``spare_111_mux2``, 213 um away, since the nine nearer ones lay under other nets' Metal2. The leader's output net
then ran 0.099 pF into the branch buffer, and the MUX2 took 0.78 ns (sign-off, slow corner):

::

     1    0.239    0.195    0.384    3.777 ^ wire5847/X (sg13g2_buf_8)
     1    0.099    0.630    0.780    4.557 ^ spare_111_mux2/X (sg13g2_mux2_1)
     3    0.384    0.261    0.432    4.989 ^ prio_branch10752/X (sg13g2_buf_8)
     4    0.054    0.183    0.386    5.375 ^ fanout5843/X (sg13g2_buf_2)
    fail setup/func/slow_1p08V_125C: -0.38733 ns (at least 0), u_regs.core_prio$_DFFE_PN0N_/Q to
    bank[10].u_bank.sram.memory/A_ADDR[1]; 13 of 15319 endpoints miss, by 1.913 ns in all

In run H2 the branch buffer goes beside that MUX2 (at 2,020, 395 um), which the ECO finds by the rule of
revision B's ECO on the wires as they stand before its route. The ECO's routes keep Metal2 off the 104 spare
outputs that are still free (``flow/hold_nets.tcl``), and the leader is ``spare_111_mux2`` again. Its output net
holds 0.011 pF and the MUX2 takes 0.45 ns, which leaves one endpoint 0.052 ns short (``signoff run --only
slack``):

::

    fail setup/func/slow_1p08V_125C: -0.051877 ns (at least 0), u_regs.core_prio$_DFFE_PN0N_/Q to
    bank[8].u_bank.sram.memory/A_ADDR[1]; 1 of 15319 endpoints miss, by 0.05188 ns in all

Its next worst endpoints are revision A's own (``u_regs.s_axil_rdata[11]``, +0.066 ns). Revision B's endpoints on
run H2, from the same sign-off's ``sta.tsv``:

=================================== ============
endpoint                            slack, ns
=================================== ============
toggle flip-flop D                  +0.188
OUTSIDE stretch flip-flop D         +2.870
OUTSIDE delay flip-flop D           +3.036
``u_regs.status[5]`` D              +0.821
``bank[8]`` ``A_ADDR[1]``           -0.052
=================================== ============

Both runs' revision B layouts pass ``make layout-b``: 78 changed nets routed with 0 violations, every held net
kept its wires, 45 route-check tiles without a fault, 10 gates (11 cells) for the toggle and 20 gates (22 cells)
for ``STATUS.OUTSIDE``, and the base-layer XOR empty on all 5 layers. Run H1's sign-off of revision B passed lock,
design, size, structure, frozen, antenna, placement, grid, parasitics, electrical, corners, crossings and routing
before it was stopped. Run H1 stopped first on a Tcl error in the ECO (the load search was defined after the
tap search that now calls it); commit 4e8448d moved it.

In run H3 the branch buffer's net ran 160 um to ``fanout5843``, the load on the path to the bank addresses, and
1,050 um to the other two, which made ``fanout5843``'s input 0.35 ns late on run H2's layout. Those two move to
a second buffer, ``prio_branch_far``, beside the first (``PRIO_BRANCH_REACH``, 300 um). The ECO's first round then
made 64 new cells and routed 211 nets again, with 0 violations, and its figures match run H2's (+0.13 ns setup and
+0.08 ns hold after the first round, +0.06 and +0.05 ns after the second, the flow's own reading). Revision B's
``signoff run --only slack`` passes:

::

    PASS  slack        39 of 39 items passed, 232 s
    figures: period_ns=8.51 setup_slack_ns=0.088981 hold_slack_ns=0.041769

=================================== ======== ======== ========
endpoint, slack in ns               run H1   run H2   run H3
=================================== ======== ======== ========
toggle flip-flop D                  +0.176   +0.188   +0.266
OUTSIDE stretch flip-flop D         +2.811   +2.870   +2.872
OUTSIDE delay flip-flop D           +2.995   +3.036   +3.038
``u_regs.status[5]`` D              +0.708   +0.821   +0.765
worst bank address, from CTRL.PRIO  -0.387   -0.052   +0.253
worst endpoint                      -0.387   -0.052   +0.089
=================================== ======== ======== ========

Runs H2 and H3 ran only the slack check of revision B's sign-off, and revision A's sign-off was not run on either;
revision A's ECO of commit f17f944 has not been in a clean-checkout run. Typical-corner setup (+1.869 ns) and
fast-corner hold (+0.042 ns) of run H3's revision B equal revision A's in run K7.
