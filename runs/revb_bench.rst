Revision B bench
================

These runs brought up revision B on the RTL side: the priority toggle and ``STATUS.OUTSIDE`` as patches on the
frozen RTL, the model's alternating priority, the testbench that checks both, the sweep under alternating priority,
and the first sign-off runs of ``signoff/trammel_gfs_b.toml``. No layout was made. The patches are those of commit
f8c4408, with the label and comment edits of the next commits.

Model against the RTL
---------------------

The sweep's cycle model approximates the lanes. To check the toggle, the patched model gets a cycle model of its own
(``arbiter.py``) that replays the walker, the stage 9 requests, the arbiter and the reorder window as the RTL has
them, the timing samples of every refinement round included. Under the fixed rule it gives the figures that revision
A's testbench reads on the prio case, and under the alternating rule those of revision B:

========================== =========================== =========================== ===========================
prio case (20 x 20, 7 px)  revision A, fixed, PRIO 1   revision B, lane 1 first    revision B, lane 0 first
========================== =========================== =========================== ===========================
``CONFLICTS``, model       23                          15                          37
``CONFLICTS``, RTL         23                          15                          37
``WALK_CYCLES``, model     223                         208                         217
``WALK_CYCLES``, RTL       223                         208                         217
conflicts of the whole job 62                          73                          97
========================== =========================== =========================== ===========================

On six cases the sweep's model gave lane rates that differ from this one by up to 0.025 either way (rect 0.851
against 0.876, edges_below_row 0.893 against 0.885 under fixed priority), and up to 4 conflicts fewer. Its
held-stage ring is 11 deep, where the RTL requests 10 cycles after the walker advances. The sweep figures below are
therefore estimates.

Bench runs
----------

``make bench-b`` applies the patches in build/eco and runs revision B's twelve runs there (Verilator 5.046, two
cores):

::

    bench: prio walk matches the model with PRIO 1 and toggle 0, toggle 1 after the job
    bench: prio walk matches the model with PRIO 1 and toggle 1, toggle 0 after the job
    bench: OUTSIDE after a clear one lite_clk cycle before, in and after the cycle of its set: 110
    FIGURE lane_rate 1.0000
    12 passed, 0 failed

The runs took 24.6 s together against 22.2 s for revision A. 57 walks were compared with the model: 18 in
``reset_core``, 17 in ``reset_lite``, 11 in ``edges``, 4 in ``prio``, 3 in ``degenerate``, 2 in ``reset_min`` and
one each in ``workload`` and ``settings``. The others ran with back-pressure or with ``CTRL.PRIO`` written during the
job, or with the next corner word taken before the last job was checked. The bench then loses track of the toggle
until the next core reset.

The first whole run failed in ``edges`` with ``write address 0x008 not accepted``. The timed clear of
``STATUS.OUTSIDE`` raised ``bready`` on the negative edge after a ``lite_clk`` edge, so the response was never taken
and the slave held ``awready`` low. The bench now aligns to ``lite_clk`` before it takes the response.

Each new check was seen to fail on a bad design, in private copies that are not committed:

=============================================== ============================================================
design                                          result
=============================================== ============================================================
revision A's RTL with revision B's bench        ``prio`` fails: CONFLICTS 23 and WALK_CYCLES 223, the model
                                                gives 15 and 208; ``edges`` fails: edges_beyond STATUS 0x02,
                                                expected 0x22
revision B's RTL with the clear winning over    ``edges`` fails on the clear in the cycle of the set:
the set in ``STATUS``                           outside_corner STATUS 0x02, expected 0x22; the clear one
                                                cycle earlier still passes
=============================================== ============================================================

Lane rate under alternating priority
------------------------------------

``make sweep-b`` runs the walk order sweep for row interleave under alternating priority alone (9 s on two
workers):

::

    row                    toggle 0.5297 0.547  27.4 % 1.000
    row: 5577 of 20372 geometries below 0.75 under either rule
      16 x 16: 12.7 % of its geometries (pitch 7.5-11 px), worst 0.598

============================ ===================== ======================
figure                       fixed or alternating  alternating alone
============================ ===================== ======================
workload lane rate (model)   1.000                 1.000
workload lane rate (bench)   1.0000 (revision A)   1.0000 (revision B)
swept geometries below 0.75  6,541 of 20,372       5,577 of 20,372
worst swept lane rate        0.530                 0.530
============================ ===================== ======================

Size of the changes
-------------------

``make gates-b`` maps the logic of each change, written over the nets that revision A's netlist has, onto NAND2,
NOR2 and inverters: 8 gates for the toggle (2 NAND2, 4 NOR2, 2 inverters) and 12 for ``STATUS.OUTSIDE`` (4 NAND2,
3 NOR2, 5 inverters), beside one and two scan flip-flops. ``make synth`` and ``make synth-b`` gave these cells for
the whole design:

============ =================== =================== =====================================
unit         revision A          revision B          note
============ =================== =================== =====================================
total        56,488              56,250
``u_fetch``  416 flops, 5,263    417 flops, 5,291    ``prio_toggle`` added
``u_regs``   105 flops, 872      107 flops, 908      ``event_delayed[5]``,
                                                     ``event_stretched[5]`` added
``lane[0]``  1,418 flops, 14,005 1,418 flops, 13,850 logic unchanged
``lane[1]``  1,418 flops, 14,105 1,418 flops, 13,885 logic unchanged
============ =================== =================== =====================================

The lanes lost up to 220 cells with no change of logic, so a resynthesis says little about a change of a few gates.
Revision A's netlist keeps ``u_regs.status[5]`` with its clear and its ``irq`` term, and both netlists keep the nets
``outside`` of both lanes and ``conflict``.

Sign-off
--------

``signoff run signoff/trammel_gfs_b.toml --only lock,design,bench`` passed (lock 2 of 2, design 14 of 14, bench 16
of 16 items, ``bench_lane_rate`` 1, ``bench_cycles`` 23,083). A second run added coverage and mutants, on two
cores (``-j 2``), and passed as well:

::

    PASS  coverage     3 of 3 items passed, 740 s
    PASS  mutants      2 of 2 items passed, 1464 s
            note: survivor 11 (all): ../../var/cache/trammel/revb/eco/rtl/tg_lane_project.sv:273: lane[0].u_lane.u_project.negative_y_6 stuck at 0

============================== =============== =========
figure                         revision B      bar
============================== =============== =========
line coverage                  99.19 %         90 %
branch coverage                98.04 %         90 %
mutants caught, all            27 of 30        26
mutants caught, control logic  19 of 20        14
============================== =============== =========

The survivors are 4 (the multiply-accumulate's ``distance_s1`` without reset), 11 (the sign of a lane's y overflow
in the projection), 23 (bit 14 of one shifted b term of lane 0's stepping) and 99 (bit 5 of the column edge count),
all in code that revision B does not change. Survivor 23 is probably a term that lane 0 never selects, which the
proof did not settle in time, and 11 needs a center whose y overflows the projection, about 2,048 px above the
region. The one mutant drawn in revision B's logic (``ev_outside`` stuck at 1) was caught by ``refine``.

Not checked
-----------

The ECO script, its routed database and GDS, equivalence, the frozen layers, timing of the new paths (the OR of the
lanes' ``outside`` nets reaches the registers at the southwest corner), gate-level simulation and every layout check
of revision B were not run, because revision A has no signed-off routed database yet. Survivors 11 and 23 were not
answered with new tests. The bench does not follow the
toggle through jobs with back-pressure, and the sweep covers similarity grids only.
