Closure run K5 from a clean checkout
====================================

Run K5 is ``make signoff`` in a fresh clone of commit 54ef485, started at 14:20 beside a CI run (14:21 to 14:40) and
other runs at a lower priority (``nice 10``, four threads each). It is the first clean-checkout run with the ECO
stage of runs K4 and K4b, and with the RTL whose lane and loader selects are indexed as flat vectors (the four-state
start check compiles it). It stopped in the ECO's second round on RSZ-0074. Run K5b is the same clone brought to
commit 0c14548, whose second round sizes and swaps only, and ``make -o build/flow/detail_route.odb -o
build/flow/eco1.odb signoff`` from there, so everything up to the first ECO round is run K5's.

Stages
------

Each stage's end is the log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ====== ====== ====== ======== ====== ==================================================================
stage            ends   min    setup  TNS      hold   notes
================ ====== ====== ====== ======== ====== ==================================================================
synth            14:21  1                             the lane change moves one inverter and one XOR2 against run K3
floorplan, pdn   14:21  0
global place     14:32  11                            231 channel branch buffers, 759 tie cells
spares           14:33  1                             241 groups, 0 cells out of reach; chains 7 x 1008/1009 and 97
detail place     14:34  2
cts              14:49  15                            lite_clk mean 0.024 ns ahead of clk after its pin buffers
post_cts         14:51  2      0.00   0.00     +0.08
global_route     14:59  8      +0.20  0.00     0.00   0 overflow; before its repairs -2.27 ns (TNS -255.54 ns); the
                                                      spares' pull still moved 3 cells in its fifth round
detail_route     17:02  123                           46,270 violations at the first pass, 3 at the sixteenth to
                                                      twenty-first; antenna rounds 83, 5 and 1 nets; 10 left
extract          17:03  1      -0.53  -2.73    -0.04  the flow's own extraction, read at the ECO's start
eco1             18:05  63     +0.08  0.00     +0.08  repair estimate; 3 SRAM outputs buffered, 81 new cells, 35 resized
                                                      or moved, 252 nets routed again; 8 router violations left
extract_eco1     18:06  1      -0.14  -0.30    +0.05  read at the second round's start
eco2 (K5)        18:08  2                             stopped: ``[ERROR RSZ-0074] Failed to build tree from global
                                                      routes for pin 'fanout4300/X' and net 'net4300'``
eco2 (K5b)       18:41  22     +0.06  0.00     +0.05  repair estimate; 0 new cells, 9 resized or moved, 37 nets routed
                                                      again; ``u_fetch.cell_5458`` moved off a held trunk wire
final            18:42  1
sign-off A       19:24  42     -0.021          +0.084 ``signoff run --record``; DRC alone 42 min
================ ====== ====== ====== ======== ====== ==================================================================

Run K5's detailed route took 123 minutes against run K3's 189, with one CI run and two lower-priority runs
beside it, and left 10 violations against run K3's 27. Through the first ECO round, revision A from a clean
checkout took 3 h 45 min.

The second round's stop
-----------------------

The second round estimates its new nets from the placement since commit 47134ae, which cleared run K4's stop in
the design repair. Run K5 stopped one step later, in the setup repair:

::

    eco: round 2, after the design repair, extracted parasitics
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout4300/X' and net 'net4300' at grid
    (2034000, 1148400): found route to 1 pins, expected 3
    Error: eco.tcl, 153 RSZ-0074

Rebuffering builds its buffer trees from the global routes whatever the parasitics' source, and the second round's
guides are those of the first round's incremental route, which miss pins that the first round moved. Since commit
0c14548 the second round's setup repair runs with ``-skip_buffering``, which leaves it sizing and swaps. Its
margin after the first round was 0.14 ns on the flow's extraction, and in run K5b it reached +0.06 ns with 9 cells
resized or moved.

Sign-off
--------

Run K5b's ``signoff run signoff/trammel_gfs.toml --record`` (18:42 to 19:24):

::

    FAIL  electrical   17 of 19 items passed, 342 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst bank[1].u_bank.sram.memory/A_DOUT[62] 64.24 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 344 s
            fail setup/func/slow_1p08V_125C: -0.021309 ns (at least 0), lane[1].u_lane.request_slot_valid[1]$_DFF_PN0_/Q
            to lane[0].u_lane.u_hold_gate.gate_cell_r56/GATE; 1 of 15316 endpoints miss, by 0.02131 ns in all
    PASS  drc          3 of 3 items passed, 2536 s
    SIGNOFF FAIL trammel_gfs (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

Lock, routing, antenna, LVS, DRC, IR, clocks, equivalence, gate-level simulation, bench, coverage and mutants pass.
Hold is +0.084 ns at the fast corner. The own checks of the same ``make signoff``:

==================================== ====================================================================
check                                result
==================================== ====================================================================
scan shift (``make scan``)           pass, 8 chains, 7,158 flip-flops
four-state start (``xcheck.sh``)     pass (``XCHECK PASS``)
clock skew (``make skew``)           fail: clk 2.243 to 3.121 ns, skew 0.878 ns (run K4b: 3.141, 1.010 ns);
                                     lite_clk mean 0.147 ns after the clk mean
floorplan (``make check-floorplan``) pass: 53.1 %, 241 groups, 2.65 % of the logic cell area
spares (``make check-spares``)       fail: two cells 83 to 84 um from a nand2, nor2, inverter and tie-low
revision B's layout                  fail: the ECO stopped at its signal check (below), so revision B's
                                     sign-off found no database
==================================== ====================================================================

Revision B's ECO names two repair-buffer nets (``net9389``, ``net1029``) and four synthesized nets of run K4b's
layout, and on run K5's layout it stops before any change:

::

    Error: revb_eco.tcl, 107 revb_eco: conflict_b (net1029) is not driven from wire*

The one setup miss is the lanes' stall path, from lane 1's request register through the fetch unit's conflict
compare to lane 0's hold gate. The gate's clock arrives at 1.913 ns and the launching register's at 2.922 ns, so
the path loses 1.0 ns to the tree, and the repair's single-drive ``nand3_1`` and ``nand2_2`` on it take 1.0 ns each
into their loads:

::

    -0.0213 lane[1].u_lane.request_slot_valid[1]$_DFF_PN0_/Q to lane[0].u_lane.u_hold_gate.gate_cell_r56/GATE
         1   86.2321    1.1796    1.0053    6.1566 v u_fetch.cell_6092/Y (sg13g2_nand3_1)
         2  136.9449    0.5320    1.0456    8.2455 ^ u_fetch.cell_6161/Y (sg13g2_nand2_2)

The flow's extraction read the second round's result at +0.06 ns, 0.08 ns over sign-off's reading; on run K3's
route the flow's extraction had read 0.12 ns under it. The capacitance miss is an SRAM read-data pin that the ECO's
check did not name (bank[1] ``A_DOUT[62]`` at 64.24 fF against 64). Since commit 32fab99 the ECO buffers every macro
output over 90 % of that limit, which picks 10 outputs on run K5's detailed route in place of 3.

What follows
------------

Run K5 was built before the replanned clock tree (record *Clock insertion delay and skew replanned at the tree*)
and the spares' blockages (record *Spares' reach: blocking the rows no group reaches*). Both change the stall path's
clocks and the cells that the pull moves, so the next clean run is of a commit with both, the second round's
sizing-only setup repair and the macro outputs' tighter limit. Revision B's ECO must first find its taps by their
logic rather than by run K4b's net names.
