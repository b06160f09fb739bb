Clock trunk held through the ECO's route
========================================

The ECO on run C3 (record *Detailed route of the closure flow*) routed clean in the router's own count, but
sign-off's routing check found 42 of the clock trunk's nets open and 72 minimum-area faults on them::

   fail opens: 42 of 74120 signal nets open: clk_trunk_0_net (clk_trunk_1/A on Metal1 at 198.530 724.075 um
        does not reach clk_trunk_0/X), ...
   fail rules/Min_Area/Metal2: 44 ... clk_trunk_0_net at 202.080 724.080 um, ...

The ECO had not touched these nets: their buffers, pins and global-route guides were the same before and after, but
the wires were shorter (``clk_trunk_0_net`` 746 um before, 521 um after). The detailed router loads every routed net
of the database and writes every one back, and the trunk's double-width wires did not survive the trip.

Runs HX
-------

Each run read run C3's routed database, opened the incremental global route, destroyed the wires of 47 signal nets
spread over the die, closed the global route and ran three passes of the detailed router at 4 to 8 threads beside
other runs (about 15 minutes each, most of it pin access). Sign-off's routing check then judged the result.

=========================================================== ================================================
trunk nets during the route                                 result
=========================================================== ================================================
routed as they are (the ECO's way)                          42 trunk nets open, the same 42 as the ECO's
their double-width rule taken off                           15 trunk nets open, 24 minimum-area faults
special nets with special-wire copies of their shapes       router stops on DRT-0053 in the first pass
the same, wires detached or pins marked special             router stops on DRT-0053
wires detached, pins disconnected, shapes as obstructions   114 wires unchanged, no net open, no trunk fault
=========================================================== ================================================

In the last run the three passes left three violations, which sign-off read as one short between two of the
rerouted signal nets (``net1587`` and ``net3176`` on Metal2); the ECO's route runs up to 64 passes.

Change
------

``flow/hold_nets.tcl`` takes each net with a non-default rule out of the ECO's route: its wire is detached, its pins
are disconnected and every shape of its wire, via boxes included, stands as an obstruction in its place. After the
route and its antenna rounds the obstructions go, the pins and the wire come back, and the stage fails if any held
wire differs from its shapes before the route (seen to fail once on a net given a new wire while held). The repairs
before the route leave these nets alone (dont_touch), and the stage fails if a repair changes one.

Not checked: whether the obstructions hold the ECO's new wires to the trunk's double spacing (they keep the
layer's own spacing), and the trunk's extracted delay after an ECO.
