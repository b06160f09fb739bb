Narrower interpolation products
===============================

The setup repair at placement (``place_repair.rst``) left lane 0 0.83 ns short, on stage 13 of the lane: the pixel
select and the horizontal interpolation.

Cause
-----

The RTL formed each weighted pair as ``16 left + (right - left) fx``, with the difference sign-extended to 13 bits
and the 5-bit weight zero-extended to 13 bits. Synthesis kept a signed 13 x 13 multiplier, so the stage held 43 levels
of logic. The vertical interpolation of stage 14 had the same form at 17 bits.

Fix
---

Both interpolations now weight the pair as ``left (16 - fx) + right fx`` with unsigned products of 8 x 5 and
12 x 5 bits. The integers are the same, so the model and the vectors did not change: all eleven bench runs and the
lane unit bench pass on the new RTL.

Run
---

``make report picture`` on a clean checkout of commit 20c395e (the narrower products), with the constraints, flow
settings and Makefile that the following commit adds, 8 threads, 7 minutes.

========================== ============ ============
figure                     before       after
========================== ============ ============
WNS (ns)                   -0.83        -0.001
TNS (ns)                   -2.53        -0.001
failing endpoints          12           1
worst hold (ns)            -0.72        -0.71
========================== ============ ============

``build/flow/reports/placed_units.txt`` after the change::

   unit        failing  worst_ns  depth  worst path
   lane[0]           1    -0.001     44  lane[0].u_lane.u_hold_gate.gate_cell/CLK -> lane[0].u_lane.u_project.ratio_y_5[18]$_DFF_PN0_/D

The one path left starts at the clock gate of the held stages and ends in the reciprocal (stage 5), 1 ps short with
ideal clocks, well inside the 0.43 ns that the placed design may miss. The hold misses are the SRAM data inputs of
the normal-equation memory, which are repaired after the clock tree.

What was not checked
--------------------

Clocks are ideal and parasitics are estimated from placement. No global route was run on this placement.
