Flat tiles judged against the noise floor
=========================================

Commit fb20420 made a tile flat when its maximum less minimum was below 32, and gave a flat tile the region's
minimum plus maximum as its threshold. Tests through the ports then showed two faults of that rule. A one-colour tile
with uniform noise of 16 levels either way has a range of 32 or more, so it kept its own midpoint and its modules and
timing samples read by noise. A symbol whose two colours differ by 20 to 30 levels has tiles below 32 that hold both
colours, and those took the region's level, which follows whatever else the crop holds.

Rule
----

A fixed level cannot tell the two tiles apart, since noise of 16 levels gives one a range of 32 and a low-contrast
symbol gives the other 20 to 30. Judged only against its neighbours, a tile is still ambiguous: a light tile with
noise beside a tile that holds both colours of a symbol reads exactly like a low-contrast symbol's tile beside a
dark mark. What tells them apart is the noise, so the rule now measures it. The noise floor of tile row r is the
least range among the tiles of rows 0 to r, and a tile whose range is below twice the floor plus 8 is flat. A flat
tile takes the record of the widest tile in its 3 x 3 neighbourhood, or the record of the tile on its left where the
widest tile's range is also below twice the flat tile's floor plus 8, and every other tile keeps its own. The
specification (*Sample, threshold and outside flag*) states the rule and the inputs it does not cover, and
model/loader.py (``tile_records``) computes it. The model was aligned to the loader's comparison, having judged the
widest tile against its own row's floor before, and region 4 of the loader's unit bench holds a tile on which the
two differ.

The loader now writes the records that the lanes read, so a lane's threshold is again its record's minimum plus
maximum and the lanes carry no region level. Tile (r, c) closes on the last beat of its band. At that close the loader
decides tile (r - 1, c - 1) from the two tile rows above, which it keeps in two stores of 16 records, and from the
closing tile. The cycle after the close of tile (r, 15) decides tile (r - 1, 15), and once the region is in, a sweep
of 17 steps decides row 11. Each decision passes three registers: the column read with the closing tile, the
window, and the record. The region is therefore complete at the 23rd ``clk`` edge after the edge that takes beat
6143, where it was at the third (interface, *Pixel stream*).

Loader size
-----------

The first form of the change kept three tile rows in slots selected by row modulo 3 and read each of them through a
48-way multiplexer. The loader grew from 3,301 to 7,445 cells, and run R1's global placement diverged in both passes
(GPL-0305). The stores above take the closing tile straight from the merge and read the two rows above through
16-way multiplexers, which brought the loader to 5,362 cells (638 more flip-flops than before, 7,616 scan flip-flops
in all). Movable cell area rose from 975,301 to 1,031,455 um2.

With that netlist the first placement pass still stopped on a divergence and went back to its iteration 398 at an
overflow of 0.168, and the second pass, with the loader and crossbar held, levelled off near 0.133 and diverged
after 2,690 iterations::

    [WARNING GPL-0999] Revert to iter:  398 overflow: 0.168 HPWL: 4525067034
          2590 |   0.1328 |  2.643415e+07 |   +0.20% |  1.18e+29 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

The held cells are spread by rank over their areas, and with 5,362 loader cells in the strip they overlap one
another far more than before. Held, their overlap counts as overflow that the pass cannot move. Run G62L legalized
every cell before the second pass (one ``detailed_placement`` in flow/global_place.tcl), and the pass then ended at
its stopping point as in run N2. Run G70, the same with a target density of 0.70, converged in its first pass too,
but it was not carried further, and the target density stays at 0.62.

Run R1 went on from that placement with the decision still in two registers: the clock tree stage's repair ended
at -3.44 ns (TNS -73.11), its worst endpoints on the loader's window registers, which took the closing tile from the
merge, the column read, the ranking and the shift in one cycle over the strip's long wires. Its global route then
stopped in the repair on ``[ERROR ODB-0372] Attempt to disconnect iterm u_solver.cell_5100/B of dont_touch net
u_fetch.conflict``. The column is now registered before it is ranked.

The loader of commit 0a000b8, with that register and the record passed on from the left, has 5,647 cells, and the
movable cell area is 1,038,788 um2. In run R2, ``make signoff`` of commit c2d96b0, the first placement pass
converged at iteration 427 and the second ended at its stopping point at iteration 412. Run R2 was stopped in its
clock tree stage, and the ``.ci/run`` of that commit measured a starting utilization of 54.3 % at the spare stage,
against 52 % within the 2 points of ``make check-floorplan``; the miss is listed in signoff/pending.

============================ =============== =============== =============== ===============
figure                       run N2          run R1          run G62L        run G70
============================ =============== =============== =============== ===============
loader cells                 3,301           5,362           5,362           5,362
target density               0.62            0.62            0.62            0.70
first pass                   0.0996 at 429   reverted, 0.168 reverted, 0.168 0.10 at 427
second pass                  0.1099 at 505   diverged, 0.133 0.1099 at 412   0.1099 at 407
second pass HPWL (um)        4.46e6          2.72e7          4.53e6          not read
============================ =============== =============== =============== ===============

Bench tests
-----------

The cases below, written by ``python3 model/write_cases.py``, join the run ``refine,flat_tiles`` of the testbench.
Each was run on the RTL of commit 4aa3bca, before the change, and on the changed RTL, with
``bash scripts/bench.sh flat_tiles``.

================= ======================================================= ============================================
case              commit 4aa3bca                                          commit 0a000b8
================= ======================================================= ============================================
``noisy_8``       14 of 64 modules read otherwise than drawn              as drawn
``noisy_10``      2 of 100                                                as drawn
``noisy_12``      4 of 144                                                as drawn
``noisier_8``     9 of 64                                                 as drawn
``noisier_10``    4 of 100                                                as drawn
``noisier_12``    5 of 144                                                as drawn
``refine_noisy``  row 0 reads 0x00035555, drawn 0x00015555                as drawn, fit within 0.0457 px of the truth
``large_8``       not run (the model reads it as drawn with the old rule) as drawn
``large_noisy_8`` not run (the model reads 7 modules wrong)               as drawn
``faint_6``       row 1 reads 0x0000f92b, model 0x0000b92b                as the model
``faint_9``       passes (the region's level, 128, lies 7 below light)    as the model
``boundary_kept`` row 3 reads 0x000000b1, model 0x000000b5                as the model
``boundary_flat`` row 3 reads 0x000000b1, model 0x000000b5                as the model
================= ======================================================= ============================================

Each line on commit 4aa3bca is the bench's first failing line for the case run alone (``+case=NAME``). On commit
0a000b8 all 12 bench runs passed, ``refine,flat_tiles`` in 6.3 s. ``noisy`` and ``noisier`` are the symbols of
8, 10 and 12 modules at 21, 16.8 and 14 px with uniform noise of 16 and 20 levels on every pixel. ``large_8`` and
``large_noisy_8`` (23.5 px, noise 0 and 16) hold one-colour areas wider than a tile's neighbourhood, where a tile's
widest neighbour is flat too: without the step that passes the record on from the left, the model read 2 modules
of each wrong. ``faint_6`` and ``faint_9`` are 16 x 16 symbols at 6 and 9 px, dark 110 and light 130 and 135,
noise of 3 levels, and 40 marks of 16 to 240 outside a quiet zone of one module. The model script checks that every
module center of theirs in a tile of range 15 or more reads as its own tile's midpoint gives.

``boundary_kept`` and ``boundary_flat`` are noise-free, so their floor is 0 and they hold the flat test at exactly
8 and 7 levels. ``edges_below_row`` was made again: its tile row 9 held glare only, which is now flat and takes a
neighbour's record, so glare now lies over light modules there and the row's tiles hold light and glare only. 25 of
the 55 timing-row samples below the region read otherwise with the record of tile row 9 than with that of row 11,
against 8 or more that the case needs. Revision B's model (eco/model.patch) built its refinement thresholds from the
raw tile table and now takes the records too.

Not checked
-----------

The rule was judged on synthetic regions only: the cases above, and before them a comparison script outside the
tree that ran the model on 90 symbols of 8 to 20 modules with uniform noise of 16 and 20 levels and 96 low-contrast
symbols with marks, without the step that passes records on from the left. Regions whose noise changes over the
region, or whose top rows hold no one-colour tile, were not tried, and the specification lists them as inputs the
rule does not cover. The tie order among equal ranges is told apart by the loader's unit bench (tb/unit, 24 tiles
of one of its regions differ with raster order), but by no top-level case.
