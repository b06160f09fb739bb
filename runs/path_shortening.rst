Path shortening at placement
============================

With the fitted wire estimate (record *Fitted wire estimate*), run D2's placement read a worst slow-corner setup
slack of -1.063 ns with ideal clocks, against the bound of -0.43 ns (5 % of the 8.51 ns period). Nearly every
failing path was logic depth, not wire: the worst ran through 35 cells, 14 of them XOR and XNOR gates at about
0.3 ns each. This record covers the RTL changes that followed and run F1, the flow from synthesis to the repair
after the tree with those changes, in the build folder of the repository at 7 threads (commit 11435a2).

The paths
---------

``make report`` on run D2's placement, failing endpoints grouped by start and end register (both lanes together):

============================================================= ========== =========
path family                                                   endpoints  worst ns
============================================================= ========== =========
``u_project.seed_high_4`` to ``delta_5``, ``ratio_x/y_5``     51         -1.063
``pixel_select_12``, ``weight_x_12`` to ``upper/lower_13``    18         -0.913
``u_project.delta_high_6`` to ``rounded_x/y_7``               44         -0.857
``along_step_0``, ``term_*_0``, walker to ``current/line``    106        -0.810
``weight_y_13`` to ``module_bit``                             2          -0.784
``u_project.seed_3`` to ``ratio_x/y_low_4``, ``check_low_4``  32         -0.725
``u_edge`` quotient to ``result_data``                        26         -0.674
``u_loader.load_wdata`` to ``span_max``                       7          -0.660
``lane.current`` to ``u_project.overflow_x/y_2``              3          -0.549
``u_solver.read_count``, ``fetch_corner`` to memory data      10         -0.540
``u_loader.span_tile`` to ``band.high``                       15         -0.532
``s_axis_pix_tvalid`` to the loader's group counters          11         -0.531
``center_y_8`` to ``request_bank``                            22         -0.515
============================================================= ========== =========

Below those, ``u_solver.conflict_count`` (-0.450 ns), the AXI4-Lite read data (-0.427 ns) and the module stream's
``tready`` paths (-0.358 ns) were already within the bound.

Changes
-------

Each unit keeps its port behaviour cycle for cycle: latency, handshakes and reset values are unchanged, and the
model's vectors still hold. Work moved between stages or was recast.

- Lane projection: stage 3 looks up, beside the seed, the Newton residue at the start of each mantissa interval,
  so stage 5 is a 12-bit subtract instead of an 18 x 6 product and a 30-bit subtract. The high seed partial
  products are registered at stage 4 next to the low ones, so stage 5 is one add. Both correction products are
  formed at stage 6, so stage 7 is a three-term add. The numerator shift and its overflow test (now a test of the
  bits shifted out) moved from stage 2 to stage 3. Narrow products are written as sums of shifted rows, because
  Yosys's Booth mapping widens both operands to the longer one and gave a 21 x 6 product the adder tree of a
  21 x 21 one.
- Lane: the walker registers one select per accumulator operand, so stage 0 is one AND-OR ahead of the 34-bit add.
  Stage 12 registers the pixel position ANDed with each bit of the horizontal weight, so stage 13 sums rows
  instead of picking a pixel and multiplying. Stage 13 registers both vertical weights, and the module bit is the
  sign of a sum that starts from the threshold. The bank is picked from the unclamped center, with the clamped
  rows and words put in afterwards.
- Edge finder: the quotient pair is registered one-hot at the divide step.
- Loader: the extremes of a beat come from all 28 pixel-pair compares at once, the band entry is read a stage
  early, and the beat counters step a cycle late from the registered beat, so the pixel stream's ``tvalid`` drives
  about 18 registers instead of 53.
- Solver: the corner pick and the corner store selects are registered from the next count.

Every run of the top testbench passes (12 of 12, ``FIGURE lane_rate 1.0000``, 23,102 cycles, as before), and so
do the unit benches of the lane, projection, edge finder, loader, solver and the top units, and the lint. The
projection's and the loader's new forms were also run side by side with the old ones on random inputs (25 million
and 1.6 million cycles) without a mismatch.

Result
------

===================================== ================ ================
figure                                run D2           run F1
===================================== ================ ================
synthesized cells (without macros)    50,051           56,488
placed standard-cell area             988,111 um2      1,042,547 um2
placed WNS (slow corner, ideal)       -1.063 ns        -0.264 ns
placed TNS                            -153.62 ns       -0.27 ns
failing endpoints                     458              2
===================================== ================ ================

The placement now meets the bound. The two endpoints left are ``lane[1].u_lane.lower_13[9]`` and one more bit of
the same family, from ``left_select_12`` (27 cells, -0.264 ns); the next families read -0.005 ns and +0.001 ns.
The RTL adds 40 registers a lane in the projection and 68 in the rest of the lane. The floorplan check reads
53.1 % utilization and 7,187 scan flip-flops, spares included.

Spare reach after the repairs
-----------------------------

The new netlist moved the repair buffers, and the placement's own floorplan check then failed::

   FAIL spares: nand2 94 um, nor2 93 um, inv 91 um, mux2 90 um, flop 90 um, tielo 90 um, tiehi 87 um

The detailed placement's repair had put about 30 buffers where the spare stage had seen no cell, in the gap
between the bank columns at x = 990 um, and its legalization had pushed a few loader cells into the strip's north
west corner. The stage now pulls each such cell toward the group that serves it best until every kind lies 5 um
inside ``SPARE_REACH``, and legalizes again with the spare cells held; legalization pushes some cells back out, so
up to five rounds run. In run F1 they moved 35, 15, 7 and 1 cells, and the check passes::

   PASS spares: 270 groups, every kind within 80 um of every cell, 3.0% of the cell area

The share stays at 3.0 %, above the target of about 2 % (record *Spare cell share*). For scale: the placed cells
occupy 6,057 bins of 20 x 20 um (2.42 mm2), and a perfect hexagonal cover of that area by discs of 80 um would
take at least 146 groups, 1.6 % of the cell area. The real region is cut into channels of 170 um between the bank
rows, strips and the lane area's ragged edge, which such a bound ignores. A trial cover outside the flow, a plain
greedy choice over every legal group site on an 8 um grid for run F1's placed cells in 4 um bins, needed 306 groups
at the stage's reach of 77 um and 274 at the full 80 um, more than the stage's 270, so a better cover of this
placement is not where the share can come from. Against the standard-cell area after the clock tree
(1,180,374 um2), the same groups are 2.65 %.

Not adopted
-----------

The synthesis script hands ABC its own command string, into which Yosys puts no delay target, so ``abc -D`` had
no effect and ABC's area recovery relaxes every path of a unit up to that unit's slowest one, as its own report
shows (for example 11.0 ns for a lane, 23.4 ns for the output packer, where an unbuffered ``tready`` net sets the
figure). A trial synthesis with a target of 5.4 ns in the mapping step gave 55,795 cells, and its detailed
placement stopped on ``ODB-0372`` (the resizer tried to disconnect the kept ``conflict`` net). It was not pursued
further; the flow is unchanged there.

The placement picture shows some 2,400 cells of ``lane[0]`` in the strip north of the bank array and about 700 of
``lane[1]`` in the strip south of it, far from the rest of their lanes. A trial placement at a density of         0.70
instead of 0.62 did not bring them back (1,959 north, 1,506 south) and read -0.42 ns, so the density stays. Their
nets show the cause: most are the lanes' stage 12 and 13 blend, fed by the crossbar's slot registers
(``u_fetch.slot_data``), and the crossbar stage put lane[0]'s slot registers at the north end of its column (median
y = 1,797 um) and lane[1]'s at the south end (median y = 123 um), so each blend filled the empty strip beside its
registers.
