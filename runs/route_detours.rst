Global-route detours
====================

Run D2's global-route stage read -4.84 ns of setup before its repair, 3.1 ns worse than after the clock tree
(record *Fitted wire estimate*), and the cause was not traced there. This record traces it on run D2's database
and follows the fix into run F1.

Trace
-----

A global route of run D2's database after the repair of the tree (``post_cts.odb``), with the stage's layer cuts
(35, 20, 10 and 10 % on Metal2 to Metal5) and the macros closed to Metal2 to Metal4, but without the trunk's
double width, read at the slow corner alone::

   === placement estimate
   worst slack max -1.73
   === global route estimate
   worst slack max -9.30

The failing families on the global route's parasitics were mostly not on the placement's list. The worst, by
start and end register (both lanes and all banks together):

============================================================ ========== =========
path family                                                  endpoints  worst ns
============================================================ ========== =========
``u_solver.tag`` to the commit clock gate's enable           8          -9.301
``s_axil_araddr`` to ``u_regs.s_axil_rdata``                 26         -8.023
bank SRAM clock to ``bank.u_bank.rdata``                     424        -6.519
``u_fetch.slot_data`` to ``lane.u_lane.lower_13``            18         -6.316
``pixel_select_12`` to ``upper_13``                          22         -4.799
``bank.u_bank.rdata`` to ``u_fetch.slot_data``               12         -4.261
``u_solver.h`` to ``lane.u_lane.line`` and ``current``       106        -3.076
============================================================ ========== =========

These are the long nets between units: the read data from the banks to the crossbar and on to the lanes, the
solver's results to the lanes and the registers, and the reset tree. Their wires were longer on the global route
than on the placement. Summed over the 20,026 nets with a bounding box of at least 50 um, the global route's guides
ran 1.85 times the bounding boxes' half perimeter, and 1,569 nets of over 200 um ran at least twice their bounding
box. The worst ran nine times theirs: a 2-pin net of 520 um from ``wire1054`` at (1664, 1464) to ``wire1055`` at
(1742, 1022) took about 4.9 mm of guides. These nets lie between x = 1,500 and 2,150 um and y = 750 and 1,470 um,
the east bank column and the crossbar column, where the macros close the vertical layers and the crossbar's own
nets fill the rest. Several of the worst join repair buffers (``wire*``) that stand in different channels, so the
net has to cross a bank row.

The macros already take the vertical layers out of most of the array. Cutting the remaining capacity by a further
35 % on Metal2 made the router spend its rip-up iterations moving nets out of the few vertical passages left.
Routes of the same database with lighter cuts, 50 iterations each, 4 threads:

===================================== ================ ================ ================
figure                                35/20/10/10 %    10/10/10/10 %    20/10/0/0 %
===================================== ================ ================ ================
overflow                              0                0                0
guides over half perimeter            2.04             1.71             1.70
nets over 200 um at twice their box   1,569            554              549
===================================== ================ ================ ================

(The guide total here counts every guide of every signal net with two pins or more, so its ratio differs from the
one above.) The flow now cuts Metal2 by 20 % and Metal3 by 10 % and leaves Metal4 and Metal5 whole. Run D1's
detailed route, with cuts of 40, 30, 15 and 15 %, took 3 h 06 min; the lighter cuts may make the detailed route
slower, which is not yet measured.

Run F1: clock tree and global route
-----------------------------------

Run F1 (record *Path shortening at placement*) went on through the clock tree, the repair after it and the global
route with the lighter cuts, in the build folder at 7 threads:

===================================== ================ ================
figure                                run D2           run F1
===================================== ================ ================
clock tree: latest sink, earliest     3.016, 2.334 ns  3.078, 2.576 ns
after the tree, before repair         -3.77 ns         -3.37 ns
after the tree, after repair          -1.73 ns         +0.03 ns
hold after the tree                   +0.08 ns         +0.07 ns
TNS after the tree                    -103.47 ns       0.00 ns
standard-cell area after the tree     1,127,862 um2    1,180,374 um2
global route: overflow                4 (Metal5)       0
global route: wirelength              9,062,596 um     8,918,928 um
global route, before repair           -4.84 ns         -1.40 ns
global route, after repair            setup repair     -0.62 ns, TNS -28.56 ns
                                      stopped
hold on the global route              -0.81 ns         -1.05 ns (185 endpoints)
===================================== ================ ================

The setup repair on the global route ended in minutes. Two faults are left in run F1's global route:

- Hold: 185 endpoints, the worst at the slow corner, ``bank[8].u_bank.sram.memory/A_DIN[6]`` (-1.050 ns, hold
  time 0.81 ns). The bank's clock pin arrives at 4.375 ns on the global route against 3.379 ns on the placement
  estimate. Its branch runs through a chain of five balancing buffers, and the chain's nets load 107 to 109 fF on
  the placement estimate and 256 to 262 fF on the global route: the chain stands on both sides of a bank row, and
  every link goes round it.
- Slew: the scan-enable tree's last nets (``fanout9338``, the clock gates' ``SCE`` pins in ``lane[1]``) read
  3.94 ns against the kit's 2.51 ns. The stage repaired slew with ``scan_en`` and ``test_mode`` held by the
  constraints' case analysis, and the antenna diodes came after the repair.

The clock-tree stage now puts the delay buffers of a branch that only drives macro clock pins at the pins, and a
buffer ahead of a single delay buffer beside it, so that the chain stays in the channel the pins face. The
global-route stage repairs slew and capacitance with both test inputs free, and once more after the antenna
repair.

Run F2: macro branches and test-input slew
------------------------------------------

Run F2 reran the clock tree, the repair after it and the global route with those two changes, from run F1's
placement, in the build folder at 7 threads:

===================================== ================ ================
figure                                run F1           run F2
===================================== ================ ================
clock tree: latest sink, earliest     3.078, 2.576 ns  3.078, 2.580 ns
after the tree, after repair          +0.03 ns, hold   +0.01 ns, hold
                                      +0.07 ns         +0.07 ns
``bank[8]`` clock pin, global route   4.375 ns         3.921 ns
global route: overflow, wirelength    0, 8,918,928 um  0, 8,914,665 um
global route, before repair           -1.40 ns         -1.43 ns
global route, after repair            -0.62 ns, TNS    -0.90 ns, TNS
                                      -28.56 ns        -69.46 ns
hold on the global route              -1.05 ns (185)   -0.59 ns (100)
slew and fanout misses in the report  91               10
===================================== ================ ================

The bank's clock pin comes 0.45 ns earlier and the hold misses fell by almost half; the worst is still
``bank[8]``'s write data (-0.59 ns at the slow corner). The test inputs' slew misses are gone. The ten misses left
are the SRAMs' tied mask and test-data pins (0.64 ns against their 0.38 ns, from the shared tie cells) and the
fanout of three clock buffers (32 on the loader's corner clock and on a ``lite_clk`` branch, 13 on one ``clk``
leaf), which the repair does not touch.

Setup came out 0.28 ns worse. The worst families on run F2's global route are the core reset's release to
``u_fetch.slot_data`` (recovery, -0.90 ns, 61 endpoints), the lanes' bank pick (``center_x_8`` to
``request_bank``, -0.83 ns) and the stall path from ``request_bank`` through the crossbar's conflict check to the
lanes' clock-gate enables (-0.83 ns) and to ``u_solver.conflict_count`` (-0.81 ns). These are long nets between
units and the reset tree, not logic depth. Neither run was routed in detail.

Run F2: detailed route
----------------------

Run F2's detailed route (``make detail-route``, 14 threads) was stopped in its second pass. Its first pass took
28 min and left 93,977 violations, against 7 min and 42,685 in run D1, whose cuts on Metal2 and Metal3 were 40 and
30 %::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  14339      0   1064      0    833      0    461
   Short                0    100  37495    212  18664     33   3759    167   1858

Shorts and spacing on Metal2 and Metal3 make most of them: the lighter cuts let the global route fill the layers
that the cell pins and the rails' vias already crowd. Routes of run F2's database after the tree, without the
trunk's rule, 50 iterations, 4 threads, compare the cuts (the detour count as above):

===================================== ================ ================ ================
figure                                40/30/0/0 %      35/20/0/0 %      20/10/0/0 %
===================================== ================ ================ ================
overflow                              0                0                0
Metal2, Metal3 usage                  37.2, 49.8 %     37.5, 46.8 %     33.5, 43.8 %
wirelength                            9,065,894 um     9,003,103 um     8,863,783 um
nets over 200 um at twice their box   825              758              600
===================================== ================ ================ ================

With Metal4 and Metal5 whole, the cuts of run D1 on Metal2 and Metal3 give about half the detours of the stage's
old cuts of 35, 20, 10 and 10 % (1,569 on run D2's database), and leave Metal2 and Metal3 as full as in run D1.

Run F3: the global route and the first detailed pass with 40, 30, 0 and 0 %
------------------------------------------------------------------------------

Run F3 reran the global-route stage from run F2's database after the tree with those cuts, and started the
detailed route, which was stopped in its second pass:

===================================== ================ ================
figure                                run F2           run F3
===================================== ================ ================
cuts on Metal2 to Metal5              20/10/0/0 %      40/30/0/0 %
global route: wirelength              8,914,665 um     9,135,972 um
global route, before repair           -1.43 ns         -2.53 ns
global route, after repair            -0.90 ns, TNS    -1.64 ns, TNS
                                      -69.46 ns        -723.26 ns
hold on the global route              -0.59 ns         -0.76 ns
detailed route, first pass            93,977 in 28 min 56,380 in 20 min
===================================== ================ ================

The cuts trade the detailed route against the global route's timing: run D1's cuts on Metal2 and Metal3 roughly
halve the first pass's violations, but the global route then reads 0.74 ns and 654 ns of TNS worse. Even so the
first pass is slower and dirtier than run D1's (42,685 in 7 min), with more shorts on Metal4 and Metal5 (4,481 and
3,013 against 1,264 and 742), which now carry the routes that the cuts used to send round. Neither setting is
settled. The flow keeps 40, 30, 0 and 0 %, because a detailed route has to end; the long nets between units that
set the global route's slack (above) need shorter wires, not more capacity.

Run F3's detailed route, taken further
--------------------------------------

Run F3's detailed route was started again from its global-route database (``make detail-route`` at 14 threads) and
left to run. Its passes ended with 56,380, 33,954, 33,108, 14,163, 10,069, 8,880 and 7,986 violations. From the
fourth pass on, the router kept only one or two cores busy and each pass took about 40 minutes; the route was
stopped 3 h 40 min in, during its eighth pass, with no routed database written. Run D1's route, on the earlier RTL
with the same cuts on Metal2 and Metal3, had ended clean in 3 h 06 min.
