Setup repair at placement
=========================

After the slow nets were buffered (``place_slew.rst``), the placed design still missed setup by 3.42 ns at the slow
corner, over 615 endpoints, all from logic depth and weak fanout trees.

What the tools said
-------------------

``build/flow/reports/placed_units.txt`` before the repair::

   unit        failing  worst_ns  depth  worst path
   lane[0]         276    -3.416     51  ... -> lane[0].u_lane.line[67]$_DFF_PN0_/D
   lane[1]         211    -1.923     45  ... -> lane[1].u_lane.u_project.ratio_x_5[14]$_DFF_PN0_/D
   u_outpack        83    -0.809     18  m_axis_mod_tready -> u_outpack.row_count[11]$_DFF_PN0_/D
   u_loader         14    -0.459     40  ... -> u_loader.span_min[1]$_DFF_PN0_/D
   u_edge           21    -0.408     37  ... -> u_edge.lane_edge[1].result_data[23]$_DFF_PN0_/D

The worst path spent 5.6 ns distributing ``u_walker.valid`` through ten ``sg13g2_buf_1`` stages (the kit's fanout
limit of 8 makes ``repair_design`` build deep trees of small buffers) before a 40-bit carry chain.

Fix
---

``flow/detail_place.tcl`` runs ``repair_timing -setup`` after the net repair, with scan enable and test mode held
off again so that it does not chase the reset bypass of the shift mode. It resizes the fanout trees, rebuffers the
long nets and swaps pins.

Figures
-------

The "after" column is the latest run (``make place report``), on the RTL of that time (48,469 cells with the
macros).

========================== ============ ============
figure                     before       after
========================== ============ ============
WNS (ns)                   -3.42        -0.83
TNS (ns)                   -651.5       -2.53
failing endpoints          615          12
worst hold (ns)            -0.71        -0.72
placed instances                        58,872
utilization at start       51.9 %       51.9 %
========================== ============ ============

A run on the RTL of an hour earlier reached -0.10 ns and -0.20 ns with the same flow.

Paths left
----------

The WNS is worse than -0.43 ns, so these are for the RTL:

========== ======== ========= ======= ==================================================================
unit       failing  worst     depth   worst path
========== ======== ========= ======= ==================================================================
lane[0]    8        -0.834    43      ``pixel_select_12[7]`` -> ``upper_13[10]``
lane[1]    4        -0.028    47      ``u_hold_gate`` clock -> ``u_project.ratio_x_5[21]``
========== ======== ========= ======= ==================================================================

The lane 0 path is stage 13: a four-way pixel select of a221oi gates (about 2 ns), then the horizontal
interpolation's multiply and add (about 6 ns), 8.5 ns of data against 7.9 ns. Stage 13 needs its select moved into
stage 12, or its product split. The lane 1 path ends in the reciprocal stage 5 of ``tg_lane_project``.

The hold misses are the SRAM data inputs of ``u_solver.memory`` (``A_DIN``, 1.0 ns of hold at the slow corner), as
the plan foresaw. They are repaired after the clock tree, where the clock arrival is known.

What was not checked
--------------------

Clocks are ideal and parasitics are estimated from placement. The SRAM views are the kit's Liberty models.
