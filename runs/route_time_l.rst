Detailed route time: Metal2 capacity and pin-dense spots
========================================================

Run K3's detailed route took 189 minutes, two thirds of its main route on one core in one spot of the crossbar
column, and left 27 violations (record *Closure run K3 from a clean checkout*). Runs L1 to L3 each change one
cause of that and are judged at the global route and on the detailed route's passes against run K3. Each ran in a
clone of commit 3b4204c with run K3's checkpoints copied in, so that ``make`` reran only the stages whose inputs
changed (their digests): runs L1 and L2 from run K3's repaired tree (``post_cts.odb``), run L3 from its spare stage
(``spares.odb``). Runs L2 and L3 ran side by side at a lower priority (``nice 10``) beside the ECO run of record
*ECO on run K3's detailed route*, on 7 route threads each, so their minutes are longer than a run alone would take;
run K3 had the machine to itself but for one CI run.

Where the violations stand
--------------------------

Read from run K3's global-route database in 20 x 20 um bins (cells by their center, signal pins only, bins over the
macros left out) against the violations of the detailed route's first, fifth and ninth passes by their box:

============== ====== ======== ======== ======== ================
pins per um2   bins   pass 1   pass 5   pass 9   pass 5 per bin
============== ====== ======== ======== ======== ================
0.00 to 0.05   2,016  287      0        0        0.00
0.05 to 0.10   972    928      1        0        0.00
0.10 to 0.15   1,324  3,613    96       0        0.07
0.15 to 0.20   1,315  7,817    362      46       0.28
0.20 to 0.25   401    4,046    198      63       0.49
0.25 and more  33     959      154      47       4.67
============== ====== ======== ======== ======== ================

By cell area the same bins show no such step (bins at 0.50 and at 0.90 of their area held 0.15 and 0.68 fifth-pass
violations each), so the pins and not the area set where the route's tail stays.

Run L1: the capacity adjustments of the tool notes
--------------------------------------------------

``signoff help closing`` gives global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above as taking
under half the detailed-route time of a flat 0.2 on a large IHP block. The flow has 0.4, 0.3, 0 and 0. With the
notes' values the global route ran all 50 of its extra iterations and ended with 88 overflowing gcells (Metal5 64,
Metal3 15, Metal2 6, Metal4 3), 10,549,245 um of wire against run K3's 8,469,424 (+25 %), in 23 minutes against 45
seconds. It was stopped there. Over the 16 SRAMs the flow closes Metal2 to Metal4 (their supply pins and
obstructions), so Metal5 is the only layer across the bank array; taking 15 % of it and of Metal4 leaves the
channels and the crossbar column too little.

Run L2: Metal2 alone
--------------------

Run L2 raises the Metal2 adjustment alone, to 0.6, and keeps Metal3 at 0.3 and the upper layers free. Pin access
takes Metal2, which the global route otherwise fills to 38 % (run K3).

============================== ================== ==================
figure                         run K3             run L2
============================== ================== ==================
global-route wire              8,469,424 um       8,755,300 um
overflow                       0                  0
setup before / after repairs   -2.30 / +0.10 ns   -3.39 / -0.35 ns
TNS after repairs              0.00 ns            -2.44 ns
hold after repairs             0.00 ns            -0.28 ns
route passes 1 to 5            43,592 23,475      34,961 11,250
                               21,625 4,220 1,222 10,460 1,028 205
route passes 6 to 10           811 457 367 227    60 36 34 34 0
                               156
main route ends                23 at pass 20      0 at pass 10
antenna rounds (nets)          89, 4, 0           90, 4, 0
violations left                27                 0
detailed-route stage           189 min            86 min (beside two other runs)
routed wire                    7,077,047 um       7,315,716 um
flow's extraction              -0.11 ns (TNS      -0.45 ns (TNS
                               -0.28), hold -0.10 -2.33), hold -0.33
============================== ================== ==================

The detailed route ends clean in half the time, with no tail on one core. The cost is timing: the global route
moves wires off Metal2 into longer paths (+3.4 % of wire), its repairs end 0.45 ns short of run K3's, and the
routed layout starts the ECO 0.34 ns worse on setup and 0.23 ns worse on hold. The ECO's first round on run L2's
route (the ECO stage of commit 3b4204c, with its 0.30 ns setup margin) reached -0.08 ns (TNS -0.26 ns) and +0.08 ns
hold on its estimate with 221 new cells, 90 resized or moved and 639 nets to route again; its route went from
5,058 violations to 4 in ten passes, its antenna rounds left 9 and then 14, all against held trunk wires, and it was
stopped there. Run L2 is
the route that ends clean in time; it needs its timing back before it can be the flow's (below).

Run L3: spreading the pin-dense spots
-------------------------------------

Run L3 spreads the cells of every bin over 0.20 signal pins per um2 before two legalizations, the detailed
placement's and the clock tree's: each movable cell of such a bin gets one site of padding on each side for that
legalization, and the padding is taken off after it. On a copy of run K3's global-route database one such round
took the bins over 0.25 from 28 to 12 (two rounds: 7) and moved 8,770 cells, 706 of them more than 10 um, the
farthest 65 um. In run L3 itself:

============================== ================== ==================
figure                         run K3             run L3
============================== ================== ==================
detailed placement: bins over  --                 335 and 22 before,
0.20 and 0.25 pins per um2                        244 and 4 after
clock tree: the same           --                 297 and 7 before,
                                                  276 and 10 after
after the tree's repair        0.00 / +0.08 ns    0.00 / +0.08 ns
global route                   +0.10 ns, hold     +0.12 ns, hold
                               0.00, no overflow  +0.03, no overflow
route passes 1 to 5            43,592 23,475      42,959 21,799
                               21,625 4,220 1,222 20,047 3,193 1,694
route passes 6 to 10           811 457 367 227    810 590 486 447
                               156                328
============================== ================== ==================

The clock tree's buffers land in the spread spots again, and the route's passes are no better than run K3's: by
the tenth pass it had twice run K3's count. It was stopped there, and the padding is not in the flow. The spots
that stay are where the cells' pins meet wires that the global route puts there, not only where cells stand
close: record *ECO on run K3's detailed route* follows the short that every route since run K2 has kept to a
trunk net whose global route runs 240 um north on Metal2 through the crossbar column.

The rows of ``runs.csv`` for this record are, in order, run L1's global route, run L2's global route, detailed route
and extraction, and run L3's global route and its detailed route at the tenth pass.

What follows
------------

The route is no longer the limit once Metal2 is left room (run L2). Its timing is: the global route's repairs in
run L2 stop 0.35 ns short and hold is 0.28 ns short, with the repairs set for run K3's wires. Three causes remain
open for the next run: the repair's setup margin at the global route (0.20 ns) against a route that is now 0.35 ns
worse than run K3's at the same point; hold repair, which the flow leaves to the ECO after the tree; and the clock
trunk's nets, whose global route detours through the crossbar column and the lanes on Metal2.
