Clock tree and repair
=====================

First run of the clock-tree and repair stages on the placement of ``channel_congestion.rst`` (placed WNS -0.004 ns,
estimate overflow 3,120), from commit 8b6c55c with the RTL of 688f1ed. The tree builder makes the whole ``clk``
tree from its port with the clock gates inside it (the placed trunk of ``cts_trunk.rst`` is set aside), and
``lite_clk`` gets its own tree behind buffers at its pin, added one at a time until its mean arrival lies within
half a buffer of the ``clk`` mean.

What the tools said
-------------------

The balancing loop of ``flow/cts.tcl`` took 14 ``sg13g2_buf_2`` at the ``lite_clk`` pin::

   cts: lite_clk mean arrival 1.4xx ns ahead of clk
   ...
   cts: lite_clk mean arrival 0.041 ns ahead of clk

``scripts/clock_skew.tcl`` on the repaired database (slow corner, no derate, placement parasitics)::

   clock_skew: 7002 sinks, 0 without exactly one clock
   clock_skew: clk         6905    2.534    2.707    2.836    0.302  lane[0].u_lane.center_y_10[12]$_DFF_PN0_/CLK
   clock_skew: lite_clk      97    2.750    2.807    2.891    0.141  u_regs.aw_word[4]$_DFFE_PN0P_/CLK
   clock_skew: lite_clk mean +0.100 ns from the clk mean, farthest lite_clk sink 0.184 ns from it
   SKEW PASS

(columns: clock, sinks with the 16 SRAM clock pins, earliest, mean and latest arrival in ns, skew in ns, latest
sink).

``flow/post_cts.tcl`` sources the SDC again with ``clock_tree_built`` set, so the port budgets count from the
tree's mean arrival, and repairs setup at the slow corner and hold at both corners with a 0.08 ns margin and
``scan_en`` left free:

====================================== ============ ============
figure (slow and fast corners)          before       after
====================================== ============ ============
worst setup slack (ns)                  -0.62        +0.02
total negative setup slack (ns)         -24.18       0.00
worst hold slack (ns)                   -1.14        +0.07
hold buffers inserted                                1,380
design area with macros (um2)           3,031,867    +0.8 %
====================================== ============ ============

The hold repair found 1,728 endpoints, among them the SRAM data and address inputs whose slow-corner hold time the
plan budgets (R8).

A scan shift simulation (``scripts/scan_shift.sh``) of the netlist written from this database, with the clock tree
and the hold buffers in it, passed: every chain shifted zeros, ones and a random pattern in and out.

What was not checked
--------------------

All figures use parasitics estimated from the placement, not extracted ones, and the skew script measures the tree
without the on-chip variation derate, which the timing checks carry. No sign-off run has been made on this
database. The next stage is the global route.

Second run, 260 um strip
------------------------

The same stages on the placement with the 260 um west strip (commit cbdd910, placed WNS -0.20 ns, estimate
overflow 1,680)::

   clock_skew: clk         6913    2.448    2.681    2.912    0.464  bank[6].u_bank.rdata[57]$_DFF_PN0_/CLK
   clock_skew: lite_clk      97    2.818    2.853    2.881    0.063  u_regs.aw_word[8]$_DFFE_PN0P_/CLK
   clock_skew: lite_clk mean +0.172 ns from the clk mean, farthest lite_clk sink 0.200 ns from it
   SKEW PASS

====================================== ============ ============
figure (slow and fast corners)          before       after
====================================== ============ ============
worst setup slack (ns)                               -0.03
total negative setup slack (ns)         -43.40       -0.09
worst hold slack (ns)                   -1.08        +0.04
hold buffers inserted                                1,275
design area with macros (um2)                        3,037,803
====================================== ============ ============

Setup misses by 0.03 ns on estimated parasitics; the last paths are left to the repair after global routing and
the routed ECO. The scan shift simulation was not repeated on this run.
