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
