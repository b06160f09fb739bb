First synthesis count
=====================

The first synthesis of the integrated top (``make synth``, LANES = 2) mapped the RTL onto the slow-corner library
(1.08 V, 125 C) with the delay-oriented ABC script and no ABC buffering.

Count
-----

The count is taken from ``build/flow/reports/synth_stat.txt`` (Yosys ``stat`` with the kit's Liberty). "Cells"
counts every standard cell of ``build/flow/synth.v``; "logic cells" leaves out buffers (``sg13g2_buf_*``) and tie
cells (``sg13g2_tiehi``, ``sg13g2_tielo``), as the sign-off size check does. The 16 SRAM macros are counted apart.

=================================== ============ ============
figure                              first run    later run
=================================== ============ ============
standard cells                      58,805       48,324
buffers                             48           47
tie cells                           2            2
logic cells                         58,755       48,275
flip-flops (``sg13g2_dfrbpq_1``)    7,362        6,673
clock gates (``sg13g2_slgcp_1``)    37           48
SRAM macros                         16           16
standard-cell area (Liberty)        0.847 mm2    0.712 mm2
=================================== ============ ============

The later run is the same flow on the RTL a few hours on, after the units had been reworked. The plan budgeted about
28,500 synthesized cells, and the specification's planned size (``cells`` in the limits) is 66,000.

Where the cells are
-------------------

A run that kept the hierarchy (same script without flattening, first RTL) gave these unit counts. Hierarchical
synthesis does not optimize across units, so the sum (54,622) is above the flat count.

================= ======== ============
unit              cells    plan
================= ======== ============
``tg_lane`` x 2   13,478   5,500 each
``tg_solver``     9,344    5,000
``tg_fetch``      8,325    5,000
``tg_edge``       4,175    2,000
``tg_loader``     1,860    2,000
``tg_outpack``    1,830    1,000
``tg_bank`` x 12  1,176    1,500
``tg_regs``       956      1,000
================= ======== ============

Within each lane, ``tg_lane_project`` (reciprocal and products, stages 1 to 8) holds about 8,100 cells.

The delay-oriented mapping builds much of the logic from two-input NAND and NOR gates and inverters, so the cell
count runs ahead of the area: the flat area is 0.96 to 1.15 times the plan's 0.74 mm2, while the count is 1.7 to
2 times the plan's.

Mapping choices
---------------

ABC maps with the delay-oriented script (``strash; dch; map -B 0.9``, then sizing) against the 8.51 ns period,
because on this kit the default script gave slower logic at this size. ABC's own buffering is left out, so the
netlist carries only 47 buffers, from Yosys itself; the net repair after global placement builds the fanout trees
with real wire loads.

Clock gates are not inferred. The RTL already gates the held lane stages, the solver's and the edge finder's wide
registers through ``tg_clock_gate`` (48 gates in the later run), each with its test enable on ``scan_en``. Yosys's
``clockgate`` would add one gate per enable of the flat netlist, hundreds more gated branches for the tree builder
to balance within the 0.7 ns skew cap and against the ``lite_clk`` tree, for power that no target asks for.

Lane decision
-------------

The count points to fewer lanes, not more, since two lanes alone hold about 27,000 cells. LANES stays 2: only two
lanes give the 16 macros, the 8 fetch slots and the revision B priority toggle (design review, findings R4 and R5).
The specification's planned size is corrected from this run instead.

Floorplan that follows
----------------------

With the scan flip-flops counted at their scan twins' area, the floorplan stage measured 0.809 to 0.827 mm2 of cells
and 1.957 mm2 of macros, and sized the core at 52 % to about 2,826 x 1,886 um (3:2), close to the plan's
2,790 x 1,860 um.
