Global-route congestion at placement
====================================

The plan asks for the channel and crossbar widths to be checked against the global-route congestion map before any
detailed route. ``make congestion`` routes the detail-placed database globally on Metal2 to Metal5, with the
capacity of Metal2 cut by 65 %, of Metal3 by 50 % and of Metal4 and Metal5 by 15 %, and writes
``build/flow/reports/congestion.rpt`` and a heat map, ``congestion.png``. The clock nets are still unbuffered, so
``clk`` alone has 3,496 terminals. A first run with 30 rip-up iterations took about 25 minutes; the figures below come from a second one with 10,
which took about 20. The second run's database also carried a change to the scan-output buffers that has not
landed yet, which touches only the scan ports.

What the tool said
------------------

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          312519        122994           39.36%             1 /  3 / 3649
   Metal3          543776        251954           46.33%             6 /  1 / 4433
   Metal4          773124        149265           19.31%             1 /  5 / 11066
   Metal5          920138        200385           21.78%             9 /  1 / 2570
   Total          2549557        724598           28.42%            17 / 10 / 21718
   [WARNING GRT-0115] Global routing finished with congestion.

Summed over 200 um squares of the report, the overflow sits in the bank array at mid-height: the squares from
x = 600 to 1,200 um and y = 800 to 1,200 um hold about 9,600 of the 21,718, and the middle channel is solid on the
heat map. The other two channels and the crossbar column are loaded but mostly within capacity.

Cause
-----

The pixel and corner pins (213 of them) enter the west edge at mid-height, level with the middle channel. The placer
pulls the loader, which writes all twelve banks, into that channel and its mouth instead of the 200 um strip along
the west edge, and the channel then carries both the loader and its own capture registers. Metal2 to Metal4 end at
the banks on either side, and Metal5 over the banks is shared with the grid stripes, so the channel has no way
round.

Attempt
-------

A partial placement blockage (``create_blockage -max_density 35``) over each of the three channels was tried. The
global placer took the blocked area as fully fixed (its fixed area rose by 0.82 mm2), and the detailed placer then
could not legalize the capture registers and was stopped after 14 minutes in the spare stage. The blockage was taken
out again.

Repeat
------

The same estimate on the placement of the narrower interpolation products (WNS -0.001 ns, 59,308 instances) took
3 minutes and gave nearly the same map::

   Metal2          312519        113542           36.33%             1 /  3 / 3191
   Metal3          543776        241380           44.39%             5 /  1 / 4125
   Metal4          773124        156651           20.26%             1 /  6 / 11556
   Metal5          920138        207510           22.55%             7 /  0 / 2732
   Total          2549557        719083           28.20%            14 / 10 / 21604

with 8,408 of the overflow in the same squares at mid-height.

Next steps
----------

The middle channel needs the loader kept in its strip: a placement region for the loader's cells along the west
edge, a wider strip, or the pixel pins spread over more of the west edge so that the loader's write data reach the
channels from their west ends. This stays open; no detailed route has been run.
