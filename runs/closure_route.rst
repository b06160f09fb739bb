Detailed route of the closure flow
==================================

Run H1 (record *Repair order at the global route*) was the first global route of the current flow with no overflow
and setup nearly met, so its detailed route was run to measure the route's time and where its violations lie
(``flow/detail_route.tcl`` at 8 threads, beside other runs at 4 to 8 threads, from 11:56).

Violations by pass
------------------

::

   run H1  43293 22988 21589 3278 996 627 401 318 195 150 135 116 110 97 85 85 18 18 17 17 17
   run D1  42685 21381 20117 4401 2123 1275 1030 757 524 426 147 121 92 55 45 44 44 84 15 13 13 ...

The passes converged faster than run D1's from the fourth on, and the 20 passes ended at 17 violations after about
2 h 02 min, with 7,186,724 um of wire. From the 12th pass on the router used one or two cores.

Where the violations lie
------------------------

The router wrote its first report after the second pass (``-drc_report_iter_step``; the first pass writes none).
``make drc-map`` counts and draws it:

======================== ======== ======== ======== ======== ========
area                     Metal2   Metal3   Metal4   Metal5   total
======================== ======== ======== ======== ======== ========
crossbar column          7,997    743      1,283    160      10,183
east region              5,667    238      156      22       6,083
loader strip             958      40       59       0        1,057
bank channels            201      44       3        77       325
over a macro             55       0        0        0        55
strips north and south   0        0        0        1        1
======================== ======== ======== ======== ======== ========

The report lists 17,704 of the pass's 22,988 violations (10,000 shorts and 7,690 spacing faults). Nine tenths lie in
the crossbar column and east of it, three quarters on Metal2, where the cells stand at a median density of 0.66 of
a 50 um bin (0.83 at the 90th percentile) against 0.20 in the loader strip. The channel mouths and the macros take
few.

.. image:: ../doc/images/drc_map_h1.png
   :width: 700

Heavier cuts east of the array
------------------------------

Run R1 took run H1's tree through the global route with cuts of 65, 50, 15 and 15 % on Metal2 to Metal5 east of the
bank array, over the 40, 30, 0 and 0 % elsewhere. The global route still overflowed after its 50 extra iterations and
was stopped after 52 minutes. The cuts east of the array stay as they were; with the passes above converging by the
fourth, the route's time lies more in the first three passes and in the antenna rounds than in a long tail.

Antenna round
-------------

After the 20 passes, 92 nets broke an antenna rule. The first round put 119 diodes beside their gates, and the
repair's legalization moved neighbouring cells to fit them. The route that followed started from 10,969 violations
(run D1: 1,360) and stopped in its fourth pass on DRT-0206: 133 nets had pins that their guides missed (spare
flip-flop outputs, two clock leaves, repair buffers). The stage writes its database only at the end, so the route
was lost. The stage now saves the route before the antenna rounds (``detail_route_main.odb``), and the rounds place
their diodes with every other cell locked; on run H1's global route that placed 19 diodes with no cell moved and
took the nets breaking the rule from 17 to 1.

Run C3's detailed route (record *Clock branches through the bank array*) was started with the changed stage at 12
threads; its first pass left 42,890 violations.
