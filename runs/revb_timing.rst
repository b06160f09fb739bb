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
