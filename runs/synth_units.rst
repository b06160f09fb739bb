Synthesis by unit
=================

The placement picture of the trial netlist coloured only the flip-flops by unit, because flat synthesis gave every
combinational cell an anonymous name. The congestion record blamed the loader for the full middle channel on that
evidence, and no placement region could be drawn round a unit's logic.

Change
------

``flow/synth.tcl`` now reads the RTL with its hierarchy kept, marks the units of the top (loader, banks, crossbar,
lanes, edge finder, solver, packer and registers) to keep their boundaries through mapping, gives every mapped
cell a public name, and flattens at the end. Every cell's name then starts with its unit's instance path
(``lane[0].u_lane.cell_1234``), the picture colours every cell, and the floorplan can fence a unit by name. The
units listed in ``SYNTH_UNITS`` are synthesized apart; everything below them is still flattened into its unit.

Result
------

Synthesis of the RTL of the trial netlist with and without unit boundaries:

===================================== ============ ============
figure                                flat         by unit
===================================== ============ ============
cells (without macros)                48,807       50,112
Liberty area with macros (um2)        2,677,709    2,688,928
run time                              60 s         about 3.5 min
===================================== ============ ============

The boundaries cost 2.7 % more cells and 0.4 % more area, because constants and shared terms no longer cross from
one unit into the next. The first picture with every cell coloured showed that the middle channel held the
crossbar, not the loader (``channel_congestion.rst``).

With the RTL of the start command, the synchronized resets and the ``tlast`` framing, the same synthesis gives
50,071 cells, 2,689,769 um2 with macros, and 6,726 flip-flops and clock gates, in 78 s of Yosys time.
