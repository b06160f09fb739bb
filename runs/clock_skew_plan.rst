Clock insertion delay and skew replanned at the tree
===================================================

Run K4b signs revision A off, but the own skew script on its sign-off extraction at the slow corner reads clk
insertion 3.141 ns and skew 1.010 ns, against 3.0 and 0.7 ns::

   clock_skew: clk         7075    2.130    2.783    3.141    1.010  bank[5].u_bank.rdata[28]$_DFF_PN0_/CLK
   clock_skew: lite_clk      97    2.891    2.898    2.907    0.016  u_regs.refine[1]$_DFFE_PN1P_/CLK
   clock_skew: lite_clk mean +0.115 ns from the clk mean, farthest lite_clk sink 0.124 ns from it

This record splits every sink's latency into the parts of the tree, names the causes, and measures the clock stage
that follows from them. The splits are ``make clock-parts`` (``scripts/clock_parts.tcl``) on run K4b's
``final.odb`` with sign-off's slow parasitics, and on its ``cts.odb`` with the placement estimate.

Where the time goes
-------------------

Every sink takes 0.75 ns in the trunk (four ``sg13g2_buf_16`` over 2.1 mm) and 0.8 to 1.2 ns in the six levels
of the H-tree. The parts below the taps decide the rest. Mean delays of some branches (ns, run K4b, extraction;
"H-tree" is its own buffers and wires, "H-tree balance" the delay buffers placed on it, "below tap" the builder's
buffers, "gate" the clock gates and their buffers):

====== ===== =========== ===== ===== ====== ======= ======= ===== ======= ===== ===== ================================
tap    sinks x, y (um)   min   max   trunk  H-tree  H-tree  below gate    bal.  leaf  content
                                                    balance tap                 wire
====== ===== =========== ===== ===== ====== ======= ======= ===== ======= ===== ===== ================================
t95    238   2306, 819   2.130 2.800 0.753  1.041   0.000   0.672 0.205   0.070 0.002 lane[1] tile memory, gated lane
t62    60    858, 1550   2.706 2.717 0.752  0.847   0.727   0.384 0.000   0.000 0.001 bank read data, free
t28    83    1257, 377   2.713 2.721 0.752  0.797   0.773   0.393 0.000   0.000 0.002 bank read data, free
t118   340   2321, 1087  2.720 2.817 0.753  1.017   0.000   0.700 0.149   0.164 0.002 lane[0], 233 gated
t94    298   2282, 598   2.752 2.862 0.753  1.036   0.000   0.637 0.193   0.183 0.002 lane[1], 283 gated
t75    234   1992, 152   2.754 2.818 0.753  0.997   0.134   0.524 0.012   0.384 0.002 crossbar, free
t82    239   2011, 610   2.841 2.972 0.753  1.045   0.181   0.602 0.159   0.145 0.005 crossbar, 199 gated
t35    40    1252, 916   2.870 2.879 0.752  0.887   0.934   0.302 0.000   0.000 0.002 bank read data, free
t32    29    848, 927    2.892 2.901 0.752  0.862   0.934   0.347 0.000   0.000 0.001 bank read data, free
t80    18    1648, 929   3.078 3.141 0.753  1.177   0.850   0.345 0.000   0.005 0.003 bank[5] read data and clock pin
====== ===== =========== ===== ===== ====== ======= ======= ===== ======= ===== ===== ================================

Leaf wires are a few picoseconds everywhere. The causes:

- The gated registers are the deepest branches. The builder put two levels on the tap's net ahead of each clock
  gate copy, then the gate (``sg13g2_slgcp_1``, 0.19 to 0.22 ns, and 0.19 ns more in the buffer it drives) and two
  to four levels below it. Less their delay buffers, the gated registers arrive by 2.957 ns on the placement
  estimate, the free registers by 2.529 ns and the macros by 2.144 ns, and the balancing delays every branch to the
  latest. The bank array's taps hold only free read-data registers, so they carry five to nine delay buffers (0.65
  to 0.93 ns) on their H-tree branch.
- The early sink is ``lane[1].u_lane.u_tile.memory``. The balancing gave it one buffer and stopped:
  ``insert_buffer`` appends a number to the net name that it is given, so the lookup of the new net by that name
  found nothing, and no early group was ever lifted more than once. The same tile memory read 2.248 ns at the clock
  stage.
- The late tap is ``t80``, bank[5]'s read-data registers and clock pin. Its H-tree branch point above the tap was
  pushed out of bank[5], landed in the halo of bank[3] (the halos of a bank pair overlap) and was pushed back and
  forth; the detailed placer then put ``clk_trunk_78`` at (1607, 448) um, 470 um from its tap, across two bank
  rows. Its wire reads 0.090 ns on the extraction against 0.018 ns on the estimate.
- Upright H-tree wires over a bank row are routed round the row's end, since the macros close Metal2 to Metal4 and
  Metal5 runs east-west only. They read 0.05 to 0.09 ns on the extraction against 0.02 ns on the estimate (on run
  K3's global route ``clk_trunk_69_net`` ran 240 um north on Metal2 at x = 2,110 um to get round bank[3]), and so
  does the upright wire from ``clk_trunk_67`` to ``clk_trunk_68`` in the crossbar column (0.069 against 0.018 ns). The
  extraction reads most branches 0.12 to 0.16 ns earlier than the estimate, but ``t82`` and ``t83``, whose
  branches hold such wires, only 0.03 and 0.04 ns earlier and ``t80`` 0.12 ns later, so the branches that the
  balancing evened out on the estimate came apart on the extraction.

Measured on the extraction, a trunk or H-tree stage of ``sg13g2_buf_16`` costs 0.107 ns with no wire, 0.14 ns at
150 to 300 um, 0.18 to 0.19 ns at 300 to 600 um and 0.17 ns at 600 to 800 um on the trunk (its wire 0.03 ns). The
count of buffers sets the trunk's and H-tree's delay, not their wire.

The fix at the clock stage
--------------------------

- The balancing takes the new net from the inserted buffer, and aims the macros' clock pins one step (0.1 ns) short
  of the registers, so that no macro is clocked after the registers that feed it.
- The clock gates of each region are clocked from buffers of their own beside its tap, at most eight gates a
  buffer (``clk_trunk_gates_*``), which takes the builder's two levels off every gated branch.
- A point pushed out of a macro follows every way out of each keep-out box and takes the nearest spot that no box
  holds.
- A branch point whose branches run upright stands in the nearest column free of macros: the west half's first
  branch point moves from x = 709 to 994 um, beside the gap between the bank columns.
- The trunk's stage count was taken in integers, so ``CTS_TRUNK_SPACING = 600`` let buffers stand up to 1,200 um
  apart. It is now taken in real numbers with 1,000 um, which keeps the trunk's three stages.

Tried and dropped: the H-tree's branch points one level above the taps without buffers of their own. The builder's
fanout split then put a buffer back on eight of those nets, and the latest sink before balancing stayed at
2.861 ns. Also dropped: delay buffers for an early clock gate ahead of its clock pin rather than after it (run S5,
on S4's flow). It clocked the lanes' gates 0.1 ns later against the registers, but the global route read setup
+0.11 ns against S4's +0.16 ns and clk 2.488 to 2.749 ns (skew 0.261 ns).

Runs
----

Runs S0 to S4 copy run K3's ``placed.odb`` into a build folder of their own and run ``make cts post-cts
global-route`` at 4 threads: S0 with the flow of commit 54ef485, S1 with the balancing fix alone (to the repair
after the tree), S2 with the gate buffers too, S3 with the free points, S4 with the upright branches in free
columns. Clock figures are ``make skew`` and ``make clock-pins`` at the slow corner without derate: on the clock
stage's database with the placement estimate, and on the global route's database with its guides
(``CHECK_GUIDES=1``). Setup and hold are the stages' own last reports (slow and fast corners together). The rows
of ``runs.csv`` for this record are S0's repair after the tree and global route, S1's repair, then those of S2, S3,
S4 and S5 (below).

============================================== ========= ========= ========= ========= =========
figure                                         S0        S1        S2        S3        S4
============================================== ========= ========= ========= ========= =========
clock stage: clk earliest (ns)                 2.248     2.761     2.545     2.545     2.512
clock stage: clk latest (ns)                   3.061     3.061     2.830     2.768     2.722
clock stage: clk skew (ns)                     0.813     0.301     0.285     0.223     0.209
clock stage: latest macro after its feeders    +0.101    +0.005    +0.025    -0.003    +0.012
clock stage: delay buffers                     400       395       289       326       319
repair after the tree: setup, TNS (ns)         0.00, 0   0.00, 0   +0.02, 0  +0.03, 0  +0.05, 0
repair after the tree: hold (ns)               +0.08     +0.08     +0.08     +0.08     +0.08
repair after the tree: hold buffers            93        85        58        83        111
global route: clk earliest (ns)                2.252               2.530     2.540     2.495
global route: clk latest (ns)                  3.182               2.960     2.875     2.736
global route: clk skew (ns)                    0.931               0.431     0.335     0.241
global route: lite_clk mean from clk mean (ns) +0.026              -0.007    -0.004    +0.080
global route: latest macro after its feeders   +0.263              +0.129    +0.093    -0.001
global route: worst clock-pin slew (ps)        74.4                74.4      74.4      74.4
global route: largest clock fanout             8                   8         8         8
global route: setup, TNS (ns)                  +0.10, 0            +0.02, 0  -0.07,    +0.16, 0
                                                                             -0.24
global route: hold (ns)                        0.00                +0.05     -0.03     +0.04
============================================== ========= ========= ========= ========= =========

The skew script on run K3's global route with its guides reads 3.182 ns and 0.931 ns, against 3.141 and 1.010 ns
on run K4b's sign-off extraction of the same tree; per tap the guides read 0.04 to 0.21 ns later than the
extraction. Run S4's guides read::

   clock_skew: clk         7075    2.495    2.633    2.736    0.241  u_solver.divider.remainder[7]$_DFFE_PN0P_/CLK
   clock_skew: lite_clk      97    2.708    2.713    2.720    0.012  u_regs.grid_cols[5]$_DFFE_PN1P_/CLK
   clock_skew: lite_clk mean +0.080 ns from the clk mean, farthest lite_clk sink 0.087 ns from it
   clock_pins: worst macro lead -0.001 ns
   clock_pins: worst clock-pin slew 74.4 ps at lane[1].u_lane.center_x_10[8]$_DFF_PN0_/CLK
   clock_pins: largest clock fanout 8 on clk_trunk_gates_4_net

The closest setup paths at the global route are the lanes' stall paths into their hold, line and accumulate gates
in every run (S0 +0.10 ns at ``lane[0].u_lane.u_hold_gate.gate_cell_r45/GATE``). Clocking the gates one buffer below
the H-tree moves their clock 0.05 to 0.12 ns earlier against the registers that launch these paths, and the
repairs' results on them varied by 0.2 ns from run to run (S3 -0.07 ns, S4 +0.16 ns). The hold misses of S3 at the global
route (-0.03 ns) are paths from lite_clk into the loader at the fast corner.

What was not checked
--------------------

- No run went past the global route, so nothing here is measured on an extraction or by sign-off; the targets on
  the sign-off extraction (insertion 3.0 ns, skew 0.7 ns) are met only on the global route's guides, which read run
  K3's tree within 0.04 ns of its extraction at the latest sink.
- Clock-pin slew was read at the slow and fast corners of the flow's views, not at the typical corner.
- The check of the macros against their feeders counts every register in the fan-in of a macro's inputs, through
  the crossbar too, and compares with the earliest of them.
- Run S4's setup margin to the gates at the global route rests on one run of the repairs.
