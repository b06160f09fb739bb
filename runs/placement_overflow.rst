Second placement pass that did not settle
=========================================

Run N1 was ``make signoff`` in a fresh clone of commit dc0ce49, the first layout of the RTL in which flat tiles
take the region's level, the control values reach the core through two ``clk`` flip-flops and ``WALK_CYCLES``
saturates. Its global placement came out with the units strewn over the east half of the die, and it was stopped
in the repair after the clock tree. Run N2 is the same ``make signoff`` of commit 4711441, which changes only
the stopping point of the second placement pass.

Cause
-----

Global placement runs twice (``flow/global_place.tcl``). The first pass places every cell; the loader, the
crossbar and the banks' own cells are then moved to their areas and held, and a second pass places the others
again. In run N1 the first pass ended as in the earlier runs (429 iterations, overflow 0.0996, 4.64e6 um). The
second pass reached an overflow of 0.11 by its 500th iteration and then sat between 0.101 and 0.103 until its
1,034th, while its density penalty grew from 5e-6 to 2.3e3 and the wirelength with it::

    Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty
          440 |   0.1378 |  4.397652e+06 |   +0.08% |  5.14e-07
          540 |   0.1061 |  4.612040e+06 |   +1.31% |  2.43e-05
          740 |   0.1019 |  8.753735e+06 |   +2.75% |  3.93e-02
         1034 |   0.1000 |  1.385857e+07 |          |  2.31e+03
    [INFO GPL-1001] Global placement finished at iteration 1034

The placer's default target is 0.10, which the pass, with some 10,100 cells held, only just reaches. The growing
penalty pushed every unit apart: the solver, edge finder, output packer and both lanes ended up mixed over the
east half (picture below, colours as in the README), and detailed placement ended at -6.475 ns on 2,208
endpoints of every unit, with long buffer trees of ``sg13g2_buf_1`` on the lanes' projection products.

Fix
---

The second pass now stops at an overflow of 0.11 (``PLACE_AGAIN_OVERFLOW`` in ``flow/config.mk``), which it
reaches while the wires are still short; detailed placement legalizes what overflow is left. The first pass is
unchanged.

================================= ======================= =======================
figure                            run N1 (commit dc0ce49) run N2 (commit 4711441)
================================= ======================= =======================
second pass: iterations           1,034                   505
second pass: overflow, HPWL       0.1000, 13.86e6 um      0.1099, 4.46e6 um
detailed placement: setup         -6.475 ns, 2,208 ends   +0.002 ns
after the tree, before repair     -8.05 ns, TNS -8,622.5  -3.56 ns, TNS -116.47
after the tree, after repair      stopped at -4.75 ns     +0.05 ns, hold +0.08 ns
================================= ======================= =======================

Run N2's figures after the tree are those of runs K6 and K7 (+0.03 and +0.08 ns in run K6), and its placement
picture is the one in the README.

.. image:: ../doc/images/placement_n1.png
   :width: 420
   :alt: Run N1's placement with the units strewn

Not checked
-----------

Whether the earlier runs' second pass also ended near 0.10 was not read, since their logs are not kept; their
detailed placement took 2 to 3 minutes against run N1's 9, and ended near 0 ns. The first pass keeps the
default target, and no other stopping point was tried.
