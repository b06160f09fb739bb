Clock tree with a placed trunk
==============================

The plan asks for a trunk of clock buffers from the southwest clock pin to the middle of the block, with the tree
builder below it. The first clock-tree stage placed nine ``sg13g2_buf_16`` every 297 um along the south edge and
up the crossbar column to (1,941, 962) um, gave the trunk nets double width and spacing on Metal4 and Metal5, and
ran the tree builder on the trunk's last net, ``lite_clk`` and the 48 clock-gate outputs, listed by name because
the builder makes a tree only below the nets it is given. It ran on the placement with the loader and crossbar
moved to their areas and each bank's cells in its channel (overflow 8,443, ``channel_congestion.rst``).

What the skew script said
-------------------------

``scripts/clock_skew.tcl`` at the slow corner, placement parasitics::

   clock_skew: 6985 sinks, 0 without exactly one clock
   clock_skew: clk         6888    1.674    2.751    3.115    1.440  lane[1].u_lane.lower_13[10]$_DFF_PN0_/CLK
   clock_skew: FAIL clk insertion delay 3.115 ns above 3.0 ns
   clock_skew: FAIL clk skew 1.440 ns above 0.7 ns

(columns: clock, sinks, earliest, mean and latest arrival in ns, skew in ns, latest sink).

Diagnosis
---------

Listing each gated net as a root of its own leaves the builder no way to balance the branches behind the clock
gates against the free ones: each gated branch starts at its gate and adds its own tree, so the 742 registers of a
lane's hold gate arrive up to 1.4 ns after the registers on the trunk's own tree. The trunk's nine stages also
spend about 1.5 ns before the tree starts, which leaves too little of the 3.0 ns for a tree that must reach the
die's far corners from the crossbar column.

What follows
------------

The clock-tree stage now lets the builder make the whole tree from the clock port, with the clock gates inside it,
so that gated and free branches are balanced together; the trunk is set aside. A trunk that the builder can extend
through the gates (the trunk's last net given as the only root, with the gate outputs found by the builder) is still
to be tried, and the plan's trunk stays open until one meets both limits. The skew script itself was seen to fail
here on a real miss.
