Early sign-off of the constraints
=================================

``signoff run signoff/trammel_gfs.toml --early build/flow/spares.odb`` reads both mode constraints on the placed
database with ideal clocks and judges the constraints, the exceptions and what is left unconstrained.

What the tool said
------------------

The first run failed the ``sdc`` check in both modes::

   FAIL  sdc          13 of 21 items passed, 65 s
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
         fail driver/func: clk, lite_clk: driven by sg13g2_buf_8, and no [[timing.port]] gives its driver; ...
         fail load/func: corner_ready, irq, m_axis_mod_tdata[0] and 80 more: no [[timing.port]] gives load_ff
         fail input_delay/shift: corner_data[0], corner_data[100], corner_data[101] and 257 more: ...

``exceptions`` (3 items) and ``constrained`` (19 items) passed, with a note that the two reset ports are timed by
their maximum delay alone.

Cause
-----

The specification's limits give budgets only for the functional ports. Every other budget in the constraints (the
scan ports, every port in shift mode) and every driver and load had no entry to be held to, and the clock ports were
driven by a drive-8 buffer while the data ports had drive 4.

Fix
---

``signoff/trammel_gfs.toml`` now states the budgets that the block sets itself: scan ports at 4.25 ns in functional
mode, every port at 20 ns in shift mode, and ``sg13g2_buf_4`` with 10 fF at every port. Both constraint files drive
all inputs, clocks included, with ``sg13g2_buf_4``.

Figures
-------

================== ================= ===================
check              before            after
================== ================= ===================
``sdc``            13 of 21 passed   21 of 21 passed
``exceptions``     3 of 3 passed     3 of 3 passed
``constrained``    19 of 19 passed   19 of 19 passed
verdict            SIGNOFF FAIL      SIGNOFF PARTIAL
================== ================= ===================

An early run cannot judge slack, clock latency or what a port delay counts from; those wait for the routed database.
