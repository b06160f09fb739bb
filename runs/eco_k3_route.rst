ECO on run K3's detailed route
==============================

Run K3 (record *Closure run K3 from a clean checkout*) was stopped in its first ECO round, so its detailed route
(``detail_route.odb``, commit 9ecd25f, 27 router violations) was kept on the machine. This record signs that route
off as it is, then runs the ECO stage and ``make signoff`` on it twice (runs K4 and K4b) and follows the one short
that every route since run K2 has kept.

Sign-off of run K3's detailed route
-----------------------------------

``flow/final.tcl`` on run K3's ``detail_route.odb`` in a clone of commit 3b4204c, then ``make power-sources`` and
``signoff run signoff/trammel_gfs.toml --only`` with every layout check, four threads and ``-j 5``, 09:10 to 09:45
(the DRC deck 35 minutes of it):

=================== ======== ========================================================================================
check               verdict  sign-off's line
=================== ======== ========================================================================================
slack               open     setup +0.0105 ns at the slow corner; hold -0.0735 ns at the fast corner, spare_58_flop/Q
                             to spare_64_flop/SCD (3 endpoints), -0.0248 ns at the typical corner, the same in shift
electrical          open     2 pins over: bank[8] A_DOUT[13] 67.81 fF, bank[11] A_DOUT[33] 66.22 fF (at most 64)
routing, lvs        fail     one short on Metal2: net9351 with clk_trunk_69_net at 2110.0, 603.1 um
antenna             fail     only its pending row: "nothing fails under the pending row: remove the row"
drc, ir, clocks,    pass
grid, power, equiv,
parasitics, macros,
corners, crossings,
structure, size,
placement, design
=================== ======== ========================================================================================

Own checks on the same layout: ``make scan`` passes (8 chains, 7,156 flip-flops); ``make check-spares`` fails
(two cells 87 um from a nand2, nor2, inverter and tie-low, one 83 um from a flip-flop); ``make skew`` on sign-off's
slow parasitics reads clk insertion 3.141 ns and skew 1.010 ns (failing 3.0 and 0.7 ns), lite_clk 0.115 ns after
the clk mean.

So the flow's own extraction (setup -0.11 ns, hold -0.10 ns) reads 0.12 ns of setup worse than sign-off on the same
wires. The design repair names the two SRAM pins but repairs neither, since their driver is a macro.

The ECO changes
---------------

- The SRAM outputs that the capacitance check names get a buffer outside the macro at the pin (commit 7ea6c78,
  ``flow/macro_outputs.tcl``).
- The first round's setup margin comes down from 0.30 to 0.10 ns (commit 7ea6c78), since the extraction already
  reads 0.12 ns worse than sign-off.
- A cell whose pin lies in the box of a violation against a held wire moves away behind a placement blockage, and
  its nets are routed again (commit 5791638).
- The second round estimates its new nets from the placement (commit 47134ae): with the first round's guides, and
  again with guides routed afresh (commit 0d74777, taken out again), its design repair stopped on RSZ-0074
  (net3725: found route to 2 pins, expected 3).
- Held trunk wires 0.39 um wide or wider stand as obstructions 0.03 um larger on every side (commit 013a6a5, below).

Run K4
------

Run K4 is ``make -o build/flow/detail_route.odb signoff`` in a clone with run K3's build copied in, so the stages up
to the detailed route are run K3's (their scripts differ from the clone's only in the detailed route's antenna
rounds, commit 489778c, which ``-o`` keeps from rerunning). The first round ran at commit 7ea6c78; the second round
stopped twice on RSZ-0074 and ran at commit 47134ae with the first round kept (``-o build/flow/eco1.odb``).

=============== ====== ====== ========= ======== ========================================================================
stage           ends   min    setup     hold     notes
=============== ====== ====== ========= ======== ========================================================================
eco1            10:22  44     -0.11 to  -0.10 to two SRAM outputs buffered; 2 buffers and 9 cells resized for setup, 20 hold
                              +0.10     +0.08    buffers; 118 new cells, 32 resized or moved, 317 nets; route 1,870 to 2 in
                                                 five passes, then 2 to the tenth; antenna rounds 15, 2 and 0 nets (27
                                                 diodes); 6 violations left, all net9351 against the held trunk wire
eco2            11:18  41     +0.06     +0.02 to 1 hold buffer; 1 new cell, 17 resized or moved, 54 nets; route 508 to 2;
                                        +0.05    antenna rounds 3 and 0 nets; u_fetch.cell_5413 moved 13 um off the trunk
                                                 wire and its nets routed again: 89 to 4 violations, still net9351 against
                                                 the held wire at the cell's old place
final           11:19  1
signoff         11:57  37                        below
=============== ====== ====== ========= ======== ========================================================================

Setup and hold in the table are the ECO's own figures on the flow's extraction, before and after its repairs.

Run K4's sign-off, ``SIGNOFF FAIL``, 23 checks passing:

- slack passes: setup +0.113 ns at the slow corner (s_axil_araddr[8] to u_regs.s_axil_rdata[30]), +1.79 ns typical;
  hold +0.071 ns at the fast corner (loader write data to bank[10] A_DIN[27]), +0.162 ns typical, +0.076 ns in
  shift; recovery +4.27 ns. Electrical passes (worst capacitance bank[0] A_DOUT[46] 63.71 fF against 64), and so
  does antenna. Each fails only on its pending row, which is now taken out.
- LVS passes: the short of net9351 is gone from sign-off's view, though the router still named its violation.
- routing and DRC fail on the same two places: M2.e, "Min. space of Metal2 lines if at least one line is wider than
  0.195 um and the parallel run is more than 1.0 um is 0.24 um", at 1893.91, 574.61 um (net9135 beside
  clk_trunk_77_net) and 2116.63, 555.24 um (_32141_ beside clk_trunk_69_net); both lines stand 0.22 um from a
  0.40 um trunk wire over 2 and 4 um.
- figures: 56,472 synthesized cells, 1,209,400 um2 of cells, 7,075,800 um of wire, 80.87 mW.

Own checks of run K4: scan passes; ``make check-floorplan`` passes; ``make check-spares`` fails as on run K3's route
(87 and 83 um); ``make skew`` reads 3.141 ns and 1.011 ns; and the four-state start check
(``scripts/xcheck.sh``) fails before it runs: Icarus Verilog 13 rejects ``rtl/tg_lane.sv`` lines 521 to 554, the
stage-12 select registers and the row blend, whose loops index packed arrays by the loop variables ("A reference
to a net or variable (`power') is not allowed in a constant expression"). Those lines came with the RTL's timing
change (commit e195056); ``make ci`` does not run this check, so it has not compiled the current RTL since. The
RTL is frozen and the layout is built from it, so the check stays a listed miss until an RTL change is taken.

Revision B's layout, built beside the sign-off from run K4's final database, ran its ECO and its base-layer XOR
(every layer below Metal1 identical) but failed ``eco-b``: the changed net ``u_regs.status[5]`` breaks an antenna
rule. Its sign-off was stopped, since revision A's layout was to change.

The rows of ``runs.csv`` for this record are, in order, the sign-off of run K3's route, run K4's two ECO rounds and
its sign-off, run K4b's second round and sign-off, and revision B's sign-off on run K4b's layout.

The trunk wire in the crossbar column
-------------------------------------

The short that runs K2, K3 and K4 kept to the end is net9351 against clk_trunk_69_net. That trunk net joins a
balancing buffer at 1784, 442 um to two trunk buffers at 1778, 310 um and 1883, 665 um, but its global route runs
east on Metal3 to x 2110 um, 240 um north on Metal2 at x 2110 um, and back west on Metal3 (read from run K3's
``global_route.odb``): the bank array between closes Metal2 to Metal4, and Metal5 runs only east-west. So a
double-width trunk wire runs on Metal2 through the densest pins of the crossbar column, over the pin B1 of
u_fetch.cell_5413. Of the held trunk wires' Metal2 shapes, 609 overlap a cell's signal pin in plan on run K3's
route. Moving the one cell cleared sign-off's short; the cause, the trunk's detour on Metal2, is open.

Wide-metal spacing beside held wires
------------------------------------

The kit's LEF spacing table for Metal2 to Metal5 asks 0.24 um beside a line 0.39 um wide or wider over a parallel
run of 1 um (0.21 um otherwise). The trunk's wires are 0.40 um wide, and while they are held as obstructions the
router keeps 0.21 um to them. On run K4's ``eco.odb``, one detailed-route pass with the trunk held named no
violation, with the obstructions' design-rule width set to their own width none either, and with the obstructions
0.03 um larger on every side 6, the two places that sign-off named (``openroad`` with ``flow/hold_nets.tcl`` and
``detailed_route -droute_end_iter 1``).

Run K4b
-------

Run K4b reruns the second round at commit 013a6a5 on run K4's first round (``make -o build/flow/detail_route.odb -o
build/flow/eco1.odb signoff``, 7 route threads, beside a CI run for its first 23 minutes), then ``final`` and the
whole of ``make signoff``:

=============== ====== ====== ========= ======== ========================================================================
stage           ends   min    setup     hold     notes
=============== ====== ====== ========= ======== ========================================================================
eco2            12:42  41     +0.06     +0.02 to the same repairs as run K4's second round; 1,520 of the 4,764 obstructions
                                        +0.05    widened; route 512 to 2 in seven passes; antenna rounds 3 and 0 nets;
                                                 u_fetch.cell_5413 moved 13 um and its nets routed again: 89 to 4, net9351
                                                 against the held wire at the cell's old place
final           12:42  0
signoff         13:16  34                        ``SIGNOFF PASS``
own checks      13:19  3                         scan passes, four-state start fails to compile, skew fails, floorplan
                                                 passes, spares' reach fails
=============== ====== ====== ========= ======== ========================================================================

``signoff run signoff/trammel_gfs.toml --record``: **SIGNOFF PASS trammel_gfs: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record.** The run's clone had no locked copy beside it, so its lock check compared
nothing; the lock check of ``make ci`` passes on commit 013a6a5 (CI of that commit, 1,344 s). The record check
wrote its 15 figures to ``runs/signoff.csv``; the file's earlier figures were run D1's.

- slack: setup +0.1129 ns at the slow corner, +1.791 ns typical, +2.544 ns fast; hold +0.0713 ns at the fast corner
  (u_loader.load_wdata[27] to bank[10] A_DIN[27]), +0.162 ns typical, +0.257 ns slow; in shift, hold +0.0762 ns
  fast and setup +11.59 ns slow; recovery +4.27 ns and removal +1.36 ns.
- routing passes (6 of 6): the two wide-metal spacing faults of run K4 are gone; the router's own last report still
  names 4 violations of net9351 against the held wire, which sign-off's routing check does not find.
- drc passes (3 of 3, 33 minutes), lvs (13 of 13), antenna, electrical (worst capacitance bank[0] A_DOUT[46] 63.71
  fF against 64), clocks (clock-pin slew 44.6 ps typical), ir, power (80.87 mW), equiv, gatesim, rtl, mutants,
  coverage and bench.
- figures: 56,472 synthesized cells, 1.2094e6 um2 of cells on a 5.3588e6 um2 core, 7.0758e6 um of wire.

Own checks of run K4b: scan shift passes on all 8 chains; ``make check-floorplan`` passes (53.1 %, 239 spare groups,
every kind within 80 um at the spare stage); ``make check-spares`` fails on the final database (nand2, nor2,
inverter and tie-low 87 um from two cells, a spare flip-flop 83 um from one); ``make skew`` on sign-off's slow
parasitics reads clk insertion 3.141 ns and skew 1.010 ns (latest sink bank[5] rdata[28], earliest at 2.130 ns),
lite_clk 0.115 ns after the clk mean; the four-state start check fails to compile the RTL, as in run K4.

``make views`` on run K4b's final database and sign-off run (in the same clone, 13:24 to 13:32) wrote the 12
hand-off views and ``make views-check`` passes on them. Their own timing, on the kit's Liberty under
``$PDK_ROOT``, reads setup +0.0007 ns at the slow corner and hold +0.0384 ns at the fast corner, against sign-off's
+0.113 and +0.071 ns on the same layout.

Revision B's layout from run K4b's final database failed ``eco-b`` again on ``u_regs.status[5]``, and its sign-off
(``signoff run signoff/trammel_gfs_b.toml --record``, 13:19 to 13:53) gives **SIGNOFF FAIL trammel_gfs_b: 23
passed; failed: routing, antenna, drc, lvs, slack, electrical**:

- slack: setup -3.544 ns at the slow corner, lane[1].u_lane.center_y_8[14] to spare_215_flop/D, 129 of 15,305
  endpoints (TNS -133.4 ns);
- electrical: spare_207_nor2/Y drives 444.1 fF against 300 fF, spare_215_inv/A and spare_225_nand2/A see 5.668 ns of
  slew against 2.507 ns, fanout2863/X drives 9 loads;
- antenna: u_regs.status[5] on Metal4 at spare_12_nand2/A, ratio 278.38 against 200;
- routing: a Metal3 short of net6189 with revb_set_n at 136.805, 579.180 um, and two Metal2 spacing faults
  (lane[0] center_y_8[14] beside lane[0] outside at 2290.080, 1172.405 um; spare_215_flop_q beside
  u_regs.s_axil_rdata[25] at 168.960, 576.895 um);
- LVS fails on that short, and DRC on the two spacing faults (M2.b, 0.21 um, at 169.02, 576.89 and 2290.14,
  1172.40 um);
- bench, equiv, frozen, gatesim, rtl, mutants, ir, clocks, grid, crossings, parasitics, placement, corners and
  structure pass, and scan shift passes on revision B's final netlist. Its 15 figures are in ``runs/signoff.csv``
  beside revision A's.

The changed nets of revision B are driven by single-drive spare cells over the distances of the revision A
layout; the ECO has no spare buffer on them. This is revision B's work, not revision A's.
