Surviving mutants
=================

``signoff run --only mutants`` on the RTL of commit 688f1ed passed its bars with seven survivors. The bench now
catches five of them; the other two change no behaviour that the specification defines. Each new check was run
against a private copy of the RTL with the mutant applied by hand, and the bench failed on it and passed on the real
RTL (12 runs, about 12 s).

========== ================================================================ =========================================
survivor   mutant                                                            answer
========== ================================================================ =========================================
102        ``aw_fire`` stuck at 1 as the enable of ``aw_word``               every run inverts the address, data and
                                                                             strobe lines after each handshake;
                                                                             ``registers`` and ``reset_min`` fail
107        ``ar_fire`` stuck at 1 as the enable of ``s_axil_rdata``          the same, with ``rready`` held back;
                                                                             the response must stay unchanged
9          ``test_mode`` stuck at 0 in the core reset bypass                 ``reset_core`` ends with ``rst_n`` in
                                                                             ``test_mode`` between clock edges, and
                                                                             the ready outputs must fall at once
14         scan enable inverted at one clock gate of the edge finder         ``prio`` runs a 15-row job under both
                                                                             priorities, whose results must agree
20         pivot failure of the corner fit inverted                          ``degenerate`` adds two convex corner
                                                                             sets that fail the pivot floor
3          bit 9 of the lane's x overflow bound inverted                     no test: only centers more than 1,024 px
                                                                             left of the region change, and those are
                                                                             outside and clamped either way
99         bit 5 of the column edge count stuck at 0                         no test: a round finds at most 31 column
                                                                             edges, so that bit is never set
5          reset of the multiply-accumulate's ``distance_s1`` removed        no test: the register is loaded in every
                                                                             cycle, and its value is only used with
                                                                             ``valid_s1``, which is reset
========== ================================================================ =========================================

The ``prio`` check compares the two priorities with each other, not with model vectors; a model-written case for
the 15-row geometry would pin the values too. ``reset_lite``'s count of pixel beats taken after the reset now
follows the reset's phase against ``lite_clk`` (at most 5 or 6), which the synchronized reset makes exact.

Survivor 5 appeared with the draw of commit 5fae8f3, whose edit of the solver moved the mutants' draw; the CI run of
commit 4d98015 reported it and still passed.

Draw of commit a1cb052
----------------------

The CI run on commit a1cb052 reported three new survivors beside 99. The bench now catches two of them; the third
changes a value that no legal input was found to reach. Each new check was run against a private copy of the RTL
with the mutant applied by hand: the named run failed on it, and the whole bench passed on the real RTL (12 runs).

========== ================================================================ =========================================
survivor   mutant                                                            answer
========== ================================================================ =========================================
8          reset of the loader's ``last_word_phase`` removed                 ``reset_core`` stops the stream after
                                                                             3,001 beats, where the next word is in
                                                                             bank phase 2, resets the core and loads
                                                                             ``edges_near``, whose timing row reads
                                                                             pixel row 0; the mutant shifts that row
                                                                             by two words (EDGES 37, model 38)
36         bit 1 of the lane's bottom tile row inverted (11 to 9), in        ``edges`` adds ``edges_below_row``, a
           lane 0 only                                                       symbol turned 177 degrees whose timing
                                                                             row runs past y = 192 under glare on
                                                                             tile row 9; lane 0 samples that row,
                                                                             and the mutant reads 25 of the 55
                                                                             samples below the region the other way
                                                                             (EDGES 20, model 31); see below
11         sign of the saturated y center stuck at 0 in the projection       no test: see below
========== ================================================================ =========================================

The first check of survivor 36, ``edges_below``, runs the timing column past the bottom edge. It caught the mutant
applied by hand to the RTL line, which changes both lanes, but not the drawn one, which changes the logic of
``lane[0]`` alone: in a refinement round lane 0 samples the timing row and lane 1 the timing column (the walker's
start sequence), so that case reaches only lane 1's tile row. ``edges_below_row`` gives lane 0 the same test with
the timing row below the region; 55 of its 80 row samples in round 1 lie below y = 192, and the model's case check
requires at least 8 of them to read the other way with the threshold of tile row 9. ``edges_below`` stays for lane 1.
On a private copy whose ``tile_y`` takes 4'd9 for ``LANE == 0`` only, ``bench.sh edges`` passed ``edges_below`` and
failed on ``edges_below_row`` (8 H registers differ, EDGES 20, model 31); on the real RTL the whole bench passed
(12 runs, 20.1 s) and so did ``lint.sh``.

Survivor 11 changes ``center_y`` only when the scaled y numerator overflows with a valid denominator, that is for a
point 1,024 to 2,048 px (by the mantissa) above the region. The RTL then gives -2\ :sup:`19`, which fetches rows 0
and 1 from tile row 0; the mutant gives 2\ :sup:`19` - 1, which fetches rows 190 and 191 from tile row 11. In the
grid walk both are outside and read 0, and only the fetch banks differ, which could move ``CONFLICTS`` and
``WALK_CYCLES``; in a timing pattern the sample value and the edge position would differ. Legal use does not get
there through the corner fit: corners lie within 512 px of the origin and form a convex quadrilateral, and every
module center and timing point lies inside the unit grid square, so it maps inside the corners (on 48,290 random
convex corner sets the lowest point was -510.6 px). Only a refined fit can leave the corners, and the reference model
with the mutant applied found no job that differs at the ports: 2,969 jobs with random legal corners, grids of 8 to
32 and random two-level pixels, three rounds each. The lowest valid y seen in a shorter search of the same kind was
-1,071 px, without an overflow. The mutant is therefore unreached rather than proven equivalent;
a test would need a refined fit that throws a timing point more than 1,024 px above the region, and the walk effect
a model of the arbiter's conflict count, which the bench does not compare.

Draw of commit fb20420
----------------------

The CI run on commit 9b84164, whose RTL differs from that of commit fb20420 only in comments, passed its bars with
four survivors. Survivor 11 is the one answered above. The bench now catches survivor 35, and the other two change
nothing in functional operation.

========== ================================================================ =========================================
survivor   mutant                                                            answer
========== ================================================================ =========================================
35         bit 1 of the tile maximum stuck at 0 in the tile contrast, in     ``flat_tiles`` adds ``contrast_32``, a
           lane 1 only                                                       clean upright 8 x 8 grid with a shade of
                                                                             178 on module (2, 3), whose tile at
                                                                             (96, 80) px holds 178 to 210; the tile
                                                                             midpoint reads that module dark and the
                                                                             region level of 250 reads it light, and
                                                                             the mutant makes the tile flat (row 3
                                                                             0xb1, model 0xb5)
22         bit 14 of the ``second <<< 3`` addend stuck at 0, in lane 0       no test: lane 0 never asserts
                                                                             ``second_select[3]``; see below
98         bit 5 of the column edge count stuck at 0                         no test: the same mutant as survivor 99
                                                                             above; see below
11         sign of the saturated y center stuck at 0 in the projection       no test: answered above
========== ================================================================ =========================================

Survivor 35 needs a tile sampled by lane 1, whose maximum less minimum is 32 or 33 with bit 1 of the maximum set.
The mutant then reads a contrast of 30 or 31 and gives the tile the region's level. Lane 1 walks the odd grid rows,
so the shade sits on the light module (2, 3) of seed 21, and the grid is placed so that tile (96, 80) lies inside
the light modules (1, 3) to (3, 3). With no noise the tile holds exactly 210 and 178, and the module center reads
178.0, which is dark against the tile threshold of 388 and light against the region level of 250. The model therefore
reads one module otherwise than drawn, so ``contrast_32`` is checked against its model vectors by ``run_job`` and not
by the drawn-symbol check of the other flat-tile cases. The scene takes a ``shade`` list for it, of boxes in grid
coordinates with their level. The case check in ``write_cases.py`` requires the named tile to hold a contrast of 32
or 33 with bit 1 of its maximum set, and a lane 1 module center in it that the two thresholds read apart. It failed
on two bad inputs: with the grid centered at x = 127.5 px the shaded center fell in the tile at (80, 80) px ("no
lane 1 module center in the tile at (96, 80) px reads apart"), and with a shade of 180 the tile held 180 to 210.

Survivor 22 is the 8 b term of the lane's stage 1, where bit 11 of b' (or e' or h') lands on bit 14 of the addend.
The walker sets ``second_select[3]`` only in the REPEAT state of a grid start, while ``repeat_count <= LANE``. A grid
start loads ``repeat_count`` with LANES - 1 = 1, REPEAT is entered only with a count that is not 0 and left when it
reaches 1, so lane 0 spends its one REPEAT cycle as a pad with no term, and lane 1 adds its 8 b there, which moves
its start to row 1. Lane 0's timing row has no repeats, and the 8 a repeats of the timing column use
``first_select[3]`` in lane 1. Lane 0's ``second_select[3]`` is therefore 0 in every functional cycle, for any
parameters, and the mutant is equivalent there. Only scan shift can load the walker's state otherwise.

Survivor 98 is the count of one round's column edges. The edge finder accepts a transition only on a boundary that is
above the last accepted boundary of the sequence and below the row count, with the last boundary cleared at sample
index 0. GRID accepts row counts of 8 to 32 only, lane 1 runs the one timing column of a round, and ``round_start``
clears the count. A round therefore writes at most 31 column edges, and bit 5 of the count is never set.

The mutant of survivor 35 was applied by hand to a private copy of the RTL, with the new testbench, model and cases,
as ``(LANE == 1 ? {tile_word_11[15:10], 1'b0, tile_word_11[8]} : tile_word_11[15:8]) - tile_word_11[7:0]`` in the
subtract alone. ``bash scripts/bench.sh flat_tiles`` failed on it after the five drawn cases passed::

    BENCH FAIL flat_tiles: contrast_32 row 3: beat 0x000000b1, expected 0x000000b5 (differs 0x00000004) (clk cycle 72594)
    0 passed, 1 failed

On the real RTL the whole bench passed (``bash scripts/bench.sh``, 12 runs, 43.0 s), with
``job contrast_32 passed: 8 rows, STATUS 0x02, WALK_CYCLES 50, CONFLICTS 10`` in ``refine,flat_tiles``. The other
mutants were not applied by hand, because no input changes their logic.
``make eco-sources`` still applies the three patches, and ``make cases-b`` wrote ``contrast_32_b.txt``. Revision B's
bench (``make bench-b``) passed all twelve runs with the new case (57.9 s).

Draw of commit c2d96b0
----------------------

The ``.ci/run`` of commit c2d96b0 passed the mutants check with one new survivor, 14. The bench now catches it.

========== ================================================================ =========================================
survivor   mutant                                                            answer
========== ================================================================ =========================================
14         enable of the loader's closed-row store of tile column 2 stuck    ``flat_tiles`` adds ``row_apart``, a
           at 1 (``closed[2].closed_gate``)                                  symbol whose last tile row holds both
                                                                             colours above a dark area of less
                                                                             contrast in tile column 2; the mutant
                                                                             reads 3 dark modules of that tile light
========== ================================================================ =========================================

With its enable held, column 2's store takes the merge's output in every cycle. At the close of tile (r, 2) its upper
entry then holds the partial merge of tile (r, 2) itself from the cycle before, in place of tile (r - 1, 2), and the
window decides tile (r - 1, 2) on it. Wherever tile rows r - 1 and r hold the same two colours, as inside a symbol and
in its quiet zone, the record comes out the same, which is why no earlier case showed it. ``row_apart`` is a clean
upright 12 x 12 grid at 8 px (seed 31) whose last module row ends at y = 128, with a shade of 50 in grid coordinates
(0.25, 12) to (4.5, 15) and a mark of level 0 at (33, 129) px of size 6 below it. Tile (32, 112) px holds 40 to 210,
the tile below it 0 to 50, and the record of the tile below reads modules (2, 10), (1, 11) and (2, 11) light. The
case check in ``write_cases.py`` requires the named tile and the tile below it to be not flat, the named tile to keep
its own record, and a module center in it that the record of the tile below reads otherwise. It failed on a bad
input: with the shade from (1, 12) to (3, 14), light pixels blurred into the tile below (0 to 143), and the check
reported that the record of the tile below reads no module apart.

The mutant was applied by hand to a private copy of the RTL as ``.enable ((tile_close && (close_column ==
4'(column))) || column == 2)``, with the new testbench, model and cases. ``bash scripts/bench.sh flat_tiles`` failed
on it in ``row_apart`` alone::

    bench: row_apart row 10: beat 0x000002d9, drawn 0x000002dd
    bench: row_apart row 11: beat 0x00000ff9, drawn 0x00000fff
    BENCH FAIL flat_tiles: row_apart: 3 of 144 modules read otherwise than drawn (clk cycle 161864)

On the real RTL ``bash scripts/bench.sh flat_tiles`` passed (5.4 s). ``make eco-sources`` still applies the three
patches, the patched model wrote ``row_apart_b.txt``, and revision B's ``flat_tiles`` run passed with the new case.

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on commit d08eefc, which holds the new case, passed
all five checks (bench 2,906 s and mutants 3,731 s at low priority beside a detailed route). The mutants check
reported survivors 4, 11, 22 and 98 and no survivor 14; survivor 4 is the missing reset of the multiply-accumulate's
``distance_s1``, survivor 5 of the first draw above.
