Reset trees and tie cells
=========================

Two faults of the placed design had one cause each in the placement stage: the fanout repair buffered the reset
nets, and the split of the tie nets shared tie cells across many SRAM pins. Run P1 is the synthesized netlist of
commit e195056 placed with the changed placement stage and taken through the clock tree, the repair after it and the
changed global-route stage (record *Repair order at the global route*), at 4 threads in a build folder of its own.

Reset release
-------------

The core reset's clear net reaches 6,817 clear pins from its synchronizer at the southwest corner. Left to the
fanout repair, it became chains of single-strength buffers up to ten deep, and the release reached the farthest
registers 7.2 ns after the clock edge. Run G3's global route read a recovery slack of -0.075 ns there, and run D1's
sign-off -2.04 ns.

The placement stage now plans a tree for each net that drives more than 64 clear pins (``flow/reset_tree.tcl``),
right after the global placement and before the channel branches and the fanout repair. The loads are halved at the
middle of their box's longer side until each part holds at most 7, each part gets a buffer at its centre, and the
buffers are grouped the same way until a root buffer beside the driver takes the top parts. Leaves use
``sg13g2_buf_4``, the levels above ``sg13g2_buf_8`` and the root ``sg13g2_buf_16``. The core reset got 1,701 buffers
on six levels and the AXI4-Lite reset 23 on three. No register is added, so the reset latency in cycles is as the
specification gives it.

The change was reviewed before it was run in full (review findings C1 and C2 in the design review). The first
version filled each leaf to 8 loads, so the spare flip-flops in the channels found no free leaf nearby, and it
halved at the median count, which grouped one bank register with five loader flip-flops across the bank array.
Leaves now keep one place free, and the cut is at the middle of the box.

==================================== ================ ================
figure                               run H1           run P1
==================================== ================ ================
buffers on the core reset net        about 1,240      1,701 (planned)
latest release at a clear pin        10.69 ns         6.87 ns
worst recovery slack (global route)  +0.10 ns         +3.90 ns
longest leaf net (half-perimeter)                     254 um
spare flip-flops on a tree leaf                       all 243, at most 178 um from their buffer
==================================== ================ ================

Run H1 is run G3's placement, so its reset net is the fanout repair's.

Tied SRAM pins
--------------

The tie split gave each tie cell up to 8 loads sorted along 50 um bands, so one tie cell drove SRAM mask and
test-data pins spread along a macro edge, and run G3 read 0.68 ns of slew at ``bank[10]`` ``A_BIST_DIN[0]`` against
the pin's 0.38 ns. Each macro's tied pins now get tie cells of their own, each at the middle of at most 4
neighbouring pins (``MACRO_TIE_LOADS``). The placement holds 759 tie cells in place of 370, and run P1's global route
reads no slew, capacitance or fanout miss.

Run P1
------

Slow corner; the placement row with ideal clocks and the placement estimate, the global-route row with the slow and
fast corners together on the global route's parasitics.

===================================== ================ ================
figure                                run H1           run P1
===================================== ================ ================
placement: setup, TNS                 (run G3's)       -0.00 ns, -0.01 ns (2 endpoints)
placement: cell area                                   1,058,285 um2
global route: setup, TNS              -0.05 ns, -0.08  -0.03 ns, -0.05 ns
global route: hold                    -0.21 ns         -0.18 ns
global route: slew and fanout misses  9 (tied pins)    0
global route: instances, cell area    74,117           74,840, 1,201,004 um2
global route: floorplan check         spares fail      every item passes, spares 2.35 % of the cell area
stage times (4 threads)                                clock tree 17 min, repair 3 min, global route 11 min
===================================== ================ ================

The setup miss left is one stall-path endpoint (-0.034 ns, lane request address to a hold-gate copy's enable). The
hold misses are still ``bank[6]`` and ``bank[8]``, whose clock pins arrive late through their balancing chains; that
is the clock tree's part of the closure.
