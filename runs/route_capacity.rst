Global route without overflow
=============================

After *Loader band and channel-end drivers* the loader is spread over the whole strip again, the corner word stays in the loader (the
solver reads one selected corner), the spare groups come from the cover of *Spare cell share*, and every net that
reaches more than one channel gets a buffer for each channel. Three runs of the global route after the clock tree
then decided the routing capacity and the floorplan. Placement through the repair after the clock tree ran at
7 threads, the global route at 7.

The global route had overflowed in three kinds of place: vertical gcells over the banks, where the macros leave no
vertical layer; the west strip; and the crossbar column east of the array. All three are the places where a net
must climb past the bank rows. The capacity cut of 65 % on Metal2 and 50 % on Metal3 left Metal2 with 315,255 of
951,441 tracks in the whole block, so the vertical passages, the strip, the 30 um gap between the bank columns and
the crossbar column, were short of vertical tracks, and the router put the rest over the macros.

================================ ========== ========= ========= ============ ============ ========== ========
run                              strip,     cut on    overflow  wirelength   route time   WNS, TNS   hold
                                 gap (um)   M2/M3 %             (um)                      (ns)       (ns)
================================ ========== ========= ========= ============ ============ ========== ========
C1                               260, 30    65 / 50   not ended                            -0.43,     +0.08
                                                                                           -2.59
C2                               260, 30    40 / 30   0         8,962,804    4 min 54 s   -2.71,     -0.17
                                                                                           -98.77
C3                               200, 90    40 / 30   0         8,641,656    2 min 59 s   -1.23,     -0.41
                                                                                           -74.83
================================ ========== ========= ========= ============ ============ ========== ========

C1 was stopped after 28 of 50 rip-up iterations, still overflowing; its timing is the one after the clock tree
(estimated parasitics). The timing of C2 and C3 is read on the global route's parasitics, at the slow and fast
corners together, before any repair on them. After the clock tree, on estimated parasitics, C2 (the same placement
as C1) read -0.43 ns and C3 -0.29 ns (TNS -1.32 ns), both with +0.08 ns of hold.

The lower cut gives Metal2 561,858 tracks and Metal3 747,029. At zero overflow Metal2 carries 37 % of them and
Metal3 50 %, so the detailed router keeps room. C3 also keeps the gap between the two bank columns free of cells and
90 um wide, and narrows the west strip from 260 to 200 um so that the area east of the array stays as wide. It
routes with 3.6 % less wire and in less time than C2, and its placement timing is better, so the flow takes C3's
floorplan.

What follows
------------

Setup at the global route is 0.9 ns worse than the estimate after the tree. Nets that the placement estimate ran
straight over a macro are routed round it, and the worst paths are the lanes' accumulator adders. The global-route
stage now repairs slew, capacitance and setup on the global route's parasitics and routes the changed nets again.
A first try that repaired hold there too stopped inside the hold repair's incremental route (``GRT-0232``,
congestion too high), so hold stays with the repair after the tree. On C3's placement the repair took setup from
-1.23 to -0.81 ns and TNS from -71.09 to -8.93 ns, with no overflow; hold read -0.69 ns (slow and fast corners
together, not repaired there). C3 went on to detailed routing without that repair (run C3), and the repaired route
followed (run C3r).
