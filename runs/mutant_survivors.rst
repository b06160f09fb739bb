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
