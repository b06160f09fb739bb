Closure runs X1 and X2 from clean checkouts
===========================================

Run X1 is ``make signoff`` in a fresh clone of commit 95aa2b7, started at 01:09:55 with ``TMPDIR=/tmp``, on a new
machine. Commit 95aa2b7 restates the loader's select of the widest tile's range through a 9-bit signal, so that
Icarus Verilog compiles the RTL, and runs revision B's layout and sign-off beside revision A's sign-off. Revision A's
stages ran at that commit; revision B's layout stopped twice, and each time the clone was brought to a commit that
changes only ``flow/revb_eco.tcl`` and documents, and ``make signoff`` was started again, the last time at commit
b1e1e9f (section *Revision B's layout*). Threads as pinned in the flow: 7 for the stages up to the
global route, 14 for routing and the ECO; the sign-off runs at 8 (revision A) and 7 (revision B). Until 01:50 the
sign-off checks of ``make ci`` (6 cores) ran beside it, which lengthened its global placement. Both revisions'
sign-offs failed the parasitics and slack checks (section *Run X1's sign-off*).

Run X2 is ``make eco`` in a fresh clone of commit b1e1e9f on another new machine, started at 19:45:32, with the same
threads and nothing beside it. Every stage up to the second ECO round gave run X1's figures. Its layout showed the
causes of both failures (section *Causes*), commit 879a88a changes the ECO stage, and ``make signoff`` ran in the same
clone at that commit (section *Run X2 at commit 879a88a*).

Stages
------

Each stage's end is its log's last write; setup, TNS and hold are the stage's own figures at the slow and fast
corners, in ns.

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
synth, pdn       01:12    2                             starting utilization 54.28 %
global place     01:32    20                            second pass ended at iteration 403
spares           01:34    2                             249 groups, 0 cells out of reach; chains of 1,120 and 1,121
                                                        flip-flops and one of 97 (7,939)
detail place     01:38    4
cts              02:02    24                            ``lite_clk`` mean arrival 0.043 ns after ``clk``'s, legalized
post_cts         02:05    3      +0.05  0.00     +0.08  -2.22 ns (TNS -130.64) before its repair, 240 hold buffers
global_route     02:18    13     -0.16  -0.29    -0.01  0 congested gcells; -1.83 ns (TNS -107.37) before its repairs
================ ======== ====== ====== ======== ====== ================================================================

The restated select changed the synthesized netlist: the spare stage finds 7,939 scan
flip-flops where run W2 found 7,929, and lays 249 spare groups where run W2 laid 239, so the placement is a new one.

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
detail_route     03:41    83                            main route 42,135 violations after the first pass, 20,003,
                                                        18,080, 1,912, 181, 84, 12, 12 and 0 after the ninth; antenna
                                                        rounds before which 100, 5 and 1 nets broke a rule, each route
                                                        ending on 0 violations
extract          03:42    1      -0.33  -1.23    -0.02  the flow's own extraction, read at the ECO's start
eco1             03:56    14     +0.10  0.00     +0.08  13 SRAM outputs buffered, the priority net's branch buffer
                                                        (``prio_branch10822`` beside ``spare_128_mux2``); 42 new cells,
                                                        14 sized or moved, 123 nets routed again to 0 violations
extract_eco1     03:57    1      -0.26  -0.50    +0.08  read at the second round's start
eco2             04:00    3      +0.06  0.00     +0.08  2 cells sized, 5 nets routed again, 0 router violations; 1,317
                                                        one-row blockages removed before the fill
final            04:07    7                             database, DEF, netlist and GDS
================ ======== ====== ====== ======== ====== ================================================================

Revision B's layout
-------------------

Revision B's layout, started beside revision A's sign-off at 04:08, stopped in ``flow/revb_eco.tcl``: ``revb_eco:
no chain of repeaters within 300 um hops``. The chain that failed was the first, the conflict from
``conflict_copy`` (``spare_103_nand2`` at x 1,945 um, y 308 um, beside the conflict's taps) to ``toggle_next``
(``spare_148_mux2`` at x 2,316 um, y 406 um, beside the toggle). A copy of the script that printed the candidates
found free spares within 100 um of that path only up to x 1,972 um and from x 2,170 um on, 349 um apart, and the
direct hop is 468 um: no spare group stands within 100 um of the path in between. Commit e808a28 seeks each chain
in a corridor of 100 um, then 150 and then 200 around its path, the first that holds one. On this layout the
conflict then runs on 2 repeaters within 150 um (about 1.15 ns by the ECO's estimate), and the stretched event on
10 within 100 um (about 5.67 ns).

The run was stopped at 04:15, during revision A's sign-off, and the clone was brought to commit e808a28, which
changes only ``flow/revb_eco.tcl`` and documents. ``make signoff`` started again at 04:16; every stage of revision A
kept its inputs' digests and was not run again. Revision B's layout then wrote its database, but ``eco-b`` failed:
``eco-b: FAIL the route left 2 routing violations``, one short reported twice on Metal2 at x 117.5 to 117.7 um,
y 269.12 to 269.32 um between ``net312`` and ``spare_14_high``. ``core_hold_n`` had taken ``spare_14_nand2`` as an
inverter, whose input B (x 117.94 to 118.23 um, y 270.26 to 270.69 um) takes a new wire from the group's tie-high
cell; that wire left the pin downward and met ``net312``, a held wire that runs upright 0.24 um west of the pin. The
check that passes over a spare with other nets' Metal2 over its output had not looked at inputs. The other steps of
revision B's layout passed (``revb_wires``, ``gates-b-used``, ``xor-b``).

Commit b1e1e9f also passes over a NAND2 or NOR2 when other nets' Metal2 stands within a via pad and track of its
input B, which takes a new wire either way. 450 gates are then passed over where 393 were; ``core_hold_n`` takes
``spare_22_inv`` (x 252 um, y 331 um), ``read_low`` and ``read_next`` take ``spare_30_nand2`` and ``spare_30_inv``,
and ``show_n`` takes ``spare_224_nand2`` (x 169 um, y 51 um), about 400 um from ``read_low``, since every nearer
NAND2 was passed over or taken.

The run was stopped again at 04:38, during revision A's sign-off, the clone was brought to commit b1e1e9f, which
again changes only ``flow/revb_eco.tcl`` and documents, and ``make signoff`` started at 04:38:58. Every stage of
revision A kept its inputs' digests, so revision A's database is that of a clean build of commit b1e1e9f, and both
sign-offs, revision B's layout and the own checks ran at commit b1e1e9f.

Run X1's sign-off
-----------------

Both sign-offs ran at commit b1e1e9f on the same revision A database. Each failed two checks:

- ``parasitics``, 0 of 3 items: at each corner, 1 of 76,953 loaded nets (76,979 in revision B) has no or partial
  parasitics, ``tie_split_net_597``.
- ``slack``, 38 of 39 items: setup at the slow corner -0.086 ns, from ``lane[0].u_lane.first_select_0[3]`` to
  ``lane[0].u_lane.line[49]``, 2 of 16,879 endpoints missing by 0.159 ns in all.

These checks passed in both: lock, design, size, structure, crossings, antenna, placement, equiv, grid, lvs, power,
bench, coverage, electrical, corners, routing, ir, exceptions, constrained, clocks, sdc, macros, gatesim and mutants,
and in revision B frozen (7 of 7). The drc check of both and the own checks had not ended when the machine stopped,
and their results were lost with it.

Causes
------

Run X2's ``make eco`` ended at 23:19 with the same stage figures as run X1, and ``make final`` and ``signoff run
--only parasitics,slack`` on its database gave the same two failures (setup -0.08568 ns on the same path, the same
net without full parasitics).

**The tie net.** ``tie_split_net_597`` runs from ``tie_split_597`` (a tie-low cell at x 595.68 um, y 446.04 um) to
four pins of ``bank[2]``: ``A_BIST_ADDR[1]``, ``A_BIST_REN``, ``A_BIST_WEN`` and ``A_BIST_EN``, each 0.26 um square on
the macro's south edge. The detailed route brings a Metal2 riser up to ``A_BIST_REN`` at x 603.36 um, from y 457.80 um
to the pin, and a Metal2 branch from x 603.36 to 604.32 um at y 464.52 um, which starts on the riser's side, then rises
to ``A_BIST_ADDR[1]``. The flow's own extraction, with the same rules, gives that branch a node of its own: the pin
hangs on 0.80 ohm from a node that no resistor joins to the driver, while the other three pins are joined. The route
is legal and connected (sign-off's routing and lvs checks passed). Routing this one net again, in a scratch session on
the detailed route's database (wire removed, incremental global route, detailed route of 10 passes), gave another
shape, whose extracted network joins all five pins through 8 resistors.

**The setup path.** The second ECO round read the path at -0.26 ns on the extraction of the first round's layout,
sized up ``fanout3300`` (``sg13g2_buf_1`` to ``sg13g2_buf_2``) and ``lane[0].u_lane.cell_7341`` (``sg13g2_nand2_1`` to
``sg13g2_nand2_2``) and reported +0.061 ns. The legalization that follows locks every other cell, and as the lanes'
rows had no room beside either cell, it moved ``fanout3300`` from x 2,286.72, y 540.54 um to x 2,215.20, y 517.86 um
(94 um) and ``cell_7341`` from x 2,353.44 to 2,425.92 um (72 um). On the routed result the flow's extraction and
libraries read the path at -0.256 ns, the same as with sign-off's slow SPEF and the flow's libraries: the extractions
agree, and the round's gain was lost in the moves. Sign-off reads -0.086 ns, since its copies of the cell library are
faster (record *ECO sizing on the extracted wires*).

Commit 879a88a changes ``flow/eco.tcl``:

- Each round reads its extraction's annotation (``report_parasitic_annotation``), and every net with a partially
  annotated driver loses its wire and is routed again in that round. On the detailed route's extraction this finds
  ``tie_split_net_597`` alone.
- The legalization of new and resized cells leaves free the unchanged cells within ``ECO_SHIFT_REACH`` (10 um) of
  them, in their row and the rows beside it, but for cells on clock nets, spares and cells held from the repairs; the
  cells that shift are routed again as moved cells. The round reports the largest move of a new or resized cell.

Run X2 at commit 879a88a
------------------------

The clone was brought to commit 879a88a and ``make signoff`` started at 23:39. Every stage up to the detailed route
kept its inputs' digests and was not run again, so revision A's database is that of a clean build of commit 879a88a.

================ ======== ====== ====== ======== ====== ================================================================
stage            ends     min    setup  TNS      hold   notes
================ ======== ====== ====== ======== ====== ================================================================
eco1             23:57    18     +0.10  0.00     +0.08  from -0.33 ns (TNS -1.23), hold -0.02; ``tie_split_net_597``
                                                        found split and routed again; 56 new or resized cells
                                                        legalized with 308 cells free beside them, largest move
                                                        77.16 um (``rebuffer10824``, a new cell); 42 new cells, 73
                                                        sized or moved, 279 nets routed again; 1 router violation
                                                        left, 0 after the antenna round
extract_eco1     23:58    1      -0.21  -0.41    +0.07  no split network
eco2             00:07    9      +0.07  0.00     +0.07  6 new or resized cells legalized with 61 free beside them,
                                                        largest move 19.89 um (``macro_out_010853``); 1 new cell, 23
                                                        sized or moved, 63 nets routed again, 0 router violations
final            00:08    1                             database, DEF, netlist and GDS
================ ======== ====== ====== ======== ====== ================================================================

The flow's own extraction of the final database, read with the flow's libraries at the slow corner: worst setup
+0.017 ns (run by hand in a scratch session, 2 threads).

Revision A's sign-off, ``signoff run signoff/trammel_gfs.toml --record -j 8``, on that database: **SIGNOFF PASS
trammel_gfs: 29 passed**; not applicable: frozen, rebuilt, levels, faults, record. Setup +0.190 ns at the slow corner
(+1.972 typical, +2.694 fast), hold +0.097 ns at the fast corner (+0.173 typical, +0.300 slow), in shift +0.097 ns;
clock latency 2.784 ns, skew 0.206 ns, clock-pin slew 41.0 ps, port skew 0.097 ns; 0 router violations; IR drop
0.151 % (1.82 mV) at 80.5 mW; 58,893 synthesized cells, 78,362 placed. The drc check took 5,238 s, the longest.

The own checks of ``make signoff`` at commit 879a88a: the four-state start check passes (300 ``clk`` cycles), scan
shift passes on all 8 chains of revision A's final netlist (7,939 flip-flops), insertion delay and skew
(``clk`` 2.362 to 2.657 ns, skew 0.295 ns on sign-off's slow parasitics; ``lite_clk`` mean 0.256 ns after the
``clk`` mean), the floorplan check fails only on the listed ``utilization`` (54.3 %), and the spares' reach passes
on the final database (249 groups, 77,409 logic cells, 2.27 %).

Revision B's layout, beside revision A's sign-off, passed its steps (19 gates on 21 spare cells for
``outside_change``). Its sign-off, ``signoff run signoff/trammel_gfs_b.toml --record -j 7``: **SIGNOFF PASS
trammel_gfs_b: 30 passed**; not applicable: rebuilt, levels, faults, record. Setup +0.140 ns at the slow corner, hold
+0.097 ns at the fast corner, frozen 7 of 7; its drc check ended at 8,458 s. Revision B's scan shift passes on all 8
chains. ``make signoff`` ended at 02:45 with exit 0, 185.6 minutes after its start.

Not checked
-----------

The largest move of a new cell in the first round, 77 um, shows that the reach of 10 um does not always give a new
cell room near the place that the repair gave it; the second round read and repaired the result. Whether the rerouted
shape of a split net is whole is seen only in the next round's extraction, or at sign-off after the last round.
