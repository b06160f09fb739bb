Channel congestion
==================

The global-route estimate of the trial netlist overflowed by 21,604, most of it at mid-height in the bank array
(``congestion_channels.rst``). These runs found the cause and changed the placement until the estimate fell to the
figure below. All use the RTL of the start command, the synchronized resets and the ``tlast`` framing, synthesized
by unit (``synth_units.rst``), and the estimate of ``make congestion`` (10 rip-up iterations, Metal2 to Metal5,
capacity cut by 65, 50, 15 and 15 %).

What the runs showed
--------------------

With every cell named after its unit, the placement picture showed the crossbar, not the loader, filling the middle
channel. A placement region for the loader alone and then for the loader and the crossbar moved them out of it, but
the estimate still overflowed by 28,000 and 24,000, mostly in vertical edges over the banks next to the middle
channel. Regions covering the lanes east of the crossbar, or the channels for the banks' own cells, were tried
next. The detailed placer could not legalize a region with macros inside it (DPL-0017), and the global placer put
every cell of a three-box region into one box, which raised the estimate to 220,000. OpenROAD's regions were then
dropped.

Two causes stood out in the congestion report:

- The SRAM views obstruct Metal2 to Metal4 in many small pieces. The global router counted the gaps as capacity
  and ran vertical routes over the banks, which the detailed router could not follow. ``flow/macro_routing.tcl``
  now closes each macro to those layers for the estimate and the global route, keeping one routing cell free at
  its rim. The plan states the same rule: routes cross the macros on Metal5 only.
- The nets that still crossed the bank rows were the loader's write data. One net reaches the same data pin of
  every bank of a column, in all three channels, so its tree climbs straight over the banks between them, and the
  placement repair then adds buffers along that route. 236 such nets remained after placement.

Changes
-------

``flow/global_place.tcl`` now:

1. closes the three channels with placement blockages while the global placer runs, so that the lanes, the solver
   and the edge finder stay east of the array, and removes the blockages afterwards;
2. spreads the loader's cells evenly, in their own order along each axis, over the strip west of the array, and
   the crossbar's over the column east of it, both over the array's height;
3. spreads each bank's own cells (capture registers, address and enable drivers) over the half of the channel its
   pins face, along the bank's width;
4. gives each channel its own buffer, at its west end, on every net that reaches bank inputs in more than one
   channel, so that the nets from the loader climb in the west strip. 192 buffers serve the 64 write-data nets.

Figures
-------

The figures below each come from ``make place report congestion`` on the same synthesized netlist.

======================================================== ============ ============= ========
run                                                       overflow     placed WNS    placed
                                                                       (ns)          TNS (ns)
======================================================== ============ ============= ========
loader and crossbar in regions, macros open               24,063       -0.12         -0.54
loader and crossbar mapped, macros closed                 41,651       -0.36         -1.45
plus each bank's cells mapped into its channel            16,617       -0.50         -1.46
plus one buffer a channel, beside the pins                 8,443        -0.42         -1.41
plus the channels closed while placing, units spread       3,120        -0.004        -0.004
plus a west strip of 260 um in place of 200 um             1,680        -0.20         -0.36
======================================================== ============ ============= ========

What the tool said for the last row::

   Metal2          315225        137863           43.73%             1 /  3 / 620
   Metal3          549421        301684           54.91%             3 /  1 / 50
   Metal4          780286        274732           35.21%             1 /  5 / 2343
   Metal5          930380        387805           41.68%             6 /  1 / 107

Moving the channel buffers from beside the pins to the channels' west ends alone changed little (8,351). Closing the
channels during placement with the units mapped by their spread, not by rank, gave 16,700: the crossbar then sat
in a narrow band of the column and overflowed there, which the even spread removed.

What is left
------------

With the 200 um strip the remaining 3,120 lay in the west strip and over the banks between the middle and the top
channel, at the strip's edge. The global route of that placement after the clock tree and repair (50 rip-up
iterations, ``flow/global_route.tcl``) named the nets: the loader's write data on their way to the channel buffers,
and the corner word and grid settings on their way from the loader to the solver in the northeast, all climbing
out of the strip and over the banks where the strip ran out of vertical tracks::

   Metal2          315225        171537           54.42%             1 /  4 / 1195
   Metal3          549421        387054           70.45%             4 /  1 / 346
   Metal4          780286        332435           42.60%             1 / 14 / 3652
   Metal5          930380        471725           50.70%             4 /  1 / 485

The strip was then widened to 260 um, which moves the array, the crossbar column and the lanes 60 um east, and the
estimate fell to 1,680 with placed WNS -0.20 ns. The floorplan check passes on that placement (utilization 51.9 %,
spare cells 3.9 % of the cell area, every kind within 80 um). After the clock tree and repair (``post_cts.rst``),
its global route with 50 rip-up iterations still overflows by 5,528, barely below the 200 um strip's 5,678::

   Metal2          315255        180667           57.31%             1 /  5 / 1195
   Metal3          546853        397044           72.61%             8 /  1 / 572
   Metal4          780264        333868           42.79%             1 /  7 / 2962
   Metal5          928663        456765           49.19%             9 /  1 / 799

The estimate at placement therefore understates the route after the tree: the 1,275 hold buffers, the clock tree
and the repaired nets add about 20 % of Metal3 and Metal4 demand. The nets of this route have not been sorted yet,
and detailed routing starts only from a global route without overflow.
