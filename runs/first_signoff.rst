First full pass
===============

The first run to GDS took the design of *Global route without overflow* (run C3: 200 um west strip, 90 um gap between the
bank columns, capacity cut of 40 % on Metal2 and 30 % on Metal3) through detailed routing, the final views and a
whole ``signoff run signoff/trammel_gfs.toml``.

What ran
--------

The RTL is that of commit 5fae8f3. The stages ran one by one, each from the previous stage's database, with the
scripts of commit 4d98015, except that the detailed route set its layers by ``set_routing_layers`` (commit
30622ac) and the global route had not yet its repair on the global route's parasitics. Placement to the repair after
the tree ran at 7 threads, the global and detailed routes at 14. Fill was ``sg13g2_fill_1`` and ``sg13g2_fill_2``
only (515,111 cells), as the flow then had it. The sign-off configuration was that of commit 30622ac.

The detailed route reached zero violations in its 21st iteration, after 1 h 17 min (8 h 47 min of CPU time):

::

   [INFO DRT-0199]   Number of violations = 42406.      (first pass)
   [INFO DRT-0199]   Number of violations = 4437.       (3rd iteration)
   [INFO DRT-0199]   Number of violations = 39.         (13th to 15th)
   [INFO DRT-0199]   Number of violations = 0.          (21st)
   Total wire length = 7328994 um.
   Total number of vias = 536749.
   [INFO ANT-0002] Found 89 net violations.

Sign-off
--------

The run's lines, shortened:

::

   PASS  design, size, equiv, crossings, placement, grid, power, bench, parasitics, corners, coverage,
         lvs, constrained, exceptions, sdc, routing, macros, ir, rtl, mutants, drc, goals
   FAIL  structure    4 of 6 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   6 of 19 items passed
   FAIL  slack        30 of 39 items passed
   FAIL  clocks       11 of 16 items passed
   FAIL  gatesim      0 of 24 items passed

   fail setup/func/slow_1p08V_125C: -6.754 ns, u_fetch.select_onehot[5]$_DFF_PN0_/Q to
        u_fetch.slot_data[1]$_DFF_PN0_/D; 1661 of 14700 endpoints miss
   fail recovery/func/slow_1p08V_125C: -3.0435 ns, u_core_reset.clear_stage$_DFF_P_/Q to
        u_edge.lane_edge[0].prev_y[6]$_DFF_PN0_/RESET_B; 4084 of 6915 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.69314 ns, u_regs.grid_rows[5]$_DFFE_PN1P_/Q to
        u_loader.job_rows[5]$_DFF_PN1_/D; 674 of 14696 endpoints miss
   fail setup/func/typ_1p20V_25C: -0.2358 ns, u_fetch.slot_data[68]$_DFF_PN0_/Q to lane[0].u_lane.upper_13[11]
   fail capacitance/func/slow_1p08V_125C: 813 pins over; worst bank[7].u_bank.rdata[29]$_DFF_PN0_/Q 720.6 fF
   fail slew/func/slow_1p08V_125C: 1575 pins over; worst u_fetch.slot_data[194]$_DFF_PN0_/D 5.376 ns
   fail port_skew/func/slow_1p08V_125C/clk: 0.87907 ns (at most 0.5), u_loader.corners[143]$_DFF_PN0_/CLK
   fail slew/func/typ_1p20V_25C: 1169.6 ps (at most 150), bank[1].u_bank.rdata[52]$_DFF_PN0_/CLK
   fail nets: 89 nets break an antenna rule: _11698_ on Metal4 (ratio 343.12, at most 200.00) ...

The ``drc`` check ran the kit's decks in eight KLayout runs, all without a marker (``Number of DRC errors for
maximum rule set: 0``), and passed after 2 h 10 min; the SRAMs' insides are the kit's black boxes, and density was
not checked. The run ended::

   PASS  drc          3 of 3 items passed, 7794 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=5.4907e+06 core_area_um2=5.3588e+06 cell_area_um2=1.0725e+06
            wire_length_um=7.329e+06 power_mw=80.465 period_ns=8.51 setup_slack_ns=-6.754 hold_slack_ns=-0.69314
   SIGNOFF FAIL trammel_gfs (not signed off): 22 passed; failed: gatesim, structure, antenna, slack, clocks,
   electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable because the run's copy of the project had no lock folder beside it; CI checks the lock.
``record`` has no reference row yet.

Static IR drop, fed at 481 VDD and 456 VSS points where chip straps assumed every 150 um cross the block's
TopMetal1 straps, was 0.43 % on VDD and 0.27 % on VSS at 80.5 mW (typical corner). LVS passed. The own checks on
the same layout:

::

   scan_shift_tb: every chain matches
   SCAN PASS
   clock_skew: clk    6840   3.535   3.947   5.131   1.595  bank[6].u_bank.sram.memory/A_CLK
   clock_skew: lite_clk 97   3.613   3.647   3.709   0.096  u_regs.s_axil_rdata[13]$_DFFE_PN0P_/CLK
   XCHECK PASS

``clock_skew`` read the sign-off's slow-corner SPEF. The floorplan check passed on the database after spare cells
(52.0 % starting utilization, pin sides, 243 spare groups at 3.1 %); on the final database it cannot judge
utilization or chains, since fill and the hold buffers in the chains are there.

Diagnosis
---------

- ``gatesim``: every run from the all-ones start failed in its first lite cycles. The reset synchronizers started
  released, so the AXI4-Lite slave answered while the power-on reset was still on its way through them, and the
  bench already checked it. The bench's checks now start once the reset has passed the synchronizers (commit
  3ad2bdd); ``signoff run --only gatesim`` on the same netlists then passed 24 of 24.
- ``structure``: the constant AXI4-Lite responses and 31 unused interface bits were not listed. With the
  ``[[allow]]`` entries of commit 3ad2bdd, ``--only structure`` passed 7 of 7 on the final netlist.
- Slew, capacitance, setup and recovery: the nets that the placement estimate ran straight over the banks are routed
  round them, two or three times as long, and no repair saw those lengths. The bank read data reach the crossbar
  column with up to 720 fF, the crossbar's select nets and slot registers follow, and the reset tree's buffers
  (``sg13g2_buf_1``, up to 293 fF) pass slews of 1.8 ns. The flow now repairs slew, capacitance and setup on the
  global route's parasitics (run C3r).
- Clock: the tree from the southwest port reaches 5.1 ns at the far banks; ``clk`` itself drives 625 fF from the
  port, and leaves whose sinks sit in two channels are routed round a bank row, which gives the 1.17 ns clock slew.
  The tree needs its own structure (channel subtrees or the plan's trunk), which the flow does not have.
- Hold at the fast corner: lite_clk-to-clk paths into the loader and the corner port registers, whose clock arrives
  0.9 ns after the mean; hold was repaired only after the tree, on estimated parasitics.
- Antennas: 89 nets, almost all on Metal4, made by the detailed route; the flow's antenna repair runs after the
  global route only.

Run C3r
-------

C3r is C3's placement and clock tree with the repair on the global route's parasitics. Its global route had no
overflow, and the repair took setup from -1.23 to -0.81 ns and TNS from -71.09 to -8.93 ns on those parasitics,
with hold at -0.69 ns (slow and fast corners together, not repaired there). Its detailed route, at 8 threads and
with the larger fill cells, was still running when this record was written (247 violations after its 11th
iteration), so it has no sign-off figures here.

Antenna repair after the route
------------------------------

On a copy of the routed database, one round of ``repair_antennas`` (one iteration, as the tool asks when the
source is the detailed route) put 169 diodes beside the gates of the 89 nets; ``detailed_placement`` and an
incremental ``detailed_route`` then took 20 minutes at 4 threads and ended with no violations, and
``check_antennas`` found 6 nets still over the ratio. The detailed-route stage now runs such rounds until no net
breaks the rule, at most three.

What follows
------------

The repair on the global route's parasitics, a clock tree built for the floorplan, hold repair on the routed design (``flow/eco.tcl`` as a scripted stage) and RTL restructuring of the
lanes' deepest paths.
