Clock branches through the bank array
=====================================

Run P1's global route (record *Reset trees and tie cells*) left two clock faults. The clock pins of ``bank[6]`` and
``bank[8]`` arrived up to 0.8 ns after the registers that feed them, which gave the hold misses at their write data
and address (-0.18 ns), and the bank read-data registers of run G3 read up to 0.17 ns of clock-pin slew against
0.15 ns. Runs C1 to C3 rebuilt the clock tree on run P1's placement, each with one more change, and took it through
the repair after the tree and the global route, at 4 threads in build folders of their own.

Causes
------

The three causes, found by tracing the late branches through the databases:

- The tree builder's obstruction handling moved the leaf buffers of the channels' registers out of the bank array to
  its east edge. ``bank[5]``'s read-data registers at x = 1,100 um had their leaf buffer at x = 1,883 um, and 105
  builder nets of run P1 had a load more than 200 um from their driver.
- The H-tree put each tap at the middle of its region and moved a middle that fell on a bank to the nearest free
  spot, which could lie in the channel beyond the bank row from the region's sinks, and sinks were given to regions
  by their instance's centre, which for a bank lies inside the macro. In run C1, ``bank[8]``'s tap stood 446 um from
  its clock pin, across a bank row.
- A balancing chain was placed at its driver and legalization split it: in runs C1 and C2 one link stood beside the
  tap and three beside the H-tree buffer that drives it, 440 um away, so the branch crossed the bank row three times.
  ``bank[6]``'s chain read 0.35 and 0.33 ns on its two long links on the global route.

Fixes
-----

- The builder runs without its obstruction handling (``-no_obstruction_aware``); detailed placement legalizes its
  buffers like any other cell.
- Each sink goes to the region that holds its pin, and each tap stands at the centre of its region's sinks (the
  registers behind a clock gate counted in place of the gate). 48 taps receive sinks in place of 56.
- A delay buffer ahead of a single buffer is placed at that buffer, so that a chain stands at its load's end.

Figures
-------

Global route, slow and fast corners together on the global route's parasitics; clock figures at the slow corner.

====================================== ========== ========== ========== ==========
figure                                 run P1     run C1     run C2     run C3
====================================== ========== ========== ========== ==========
changes                                           leaves     + taps     + chains
builder nets with a load over 200 um   105        11                    17
setup                                  -0.03 ns   -0.21 ns   -0.07 ns   -0.05 ns
TNS                                    -0.05 ns   -5.49 ns   -0.07 ns   -0.05 ns
hold                                   -0.18 ns   -0.32 ns   -0.22 ns   +0.01 ns
``bank[8]`` clock pin                             3.956 ns   3.061 ns   3.067 ns
``bank[6]`` clock pin                                        3.770 ns   3.094 ns
earliest bank clock pin                                      2.96 ns    2.96 ns
latest bank clock pin                                        3.77 ns    3.26 ns
clock pins over 0.15 ns of slew                              0          0
latest sink                            3.58 ns                          3.38 ns
====================================== ========== ========== ========== ==========

Run C1 alone made setup worse: its read-data registers now took their clock from leaves among them, earlier than
before, while the banks' clock pins were still late, and 48 read-data paths from the banks failed by up to 0.21 ns.
With all three changes the banks' clock pins lie within 0.27 ns of the registers that feed them, hold is met on the
global route, and the one setup miss left is the stall path into a hold-gate copy (-0.046 ns). Run C3's floorplan
check passes every item at the global route (spares 2.3 % of the cell area).

Not yet met: the latest sink reads 3.38 ns on the global route against the 3.0 ns insertion limit, and on the clock
tree stage's placement estimate the earliest sink (a lane's tile memory, 2.34 ns) lies 0.72 ns before the latest,
above the 0.7 ns skew limit. The tree stage took 13 to 14 minutes, the repair after it 2 and the global route 6 to 8.
Run C3's detailed route was started from this global route.
