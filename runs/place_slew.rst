Slow nets at the first placement
================================

The first placement of the integrated RTL (``make place report``) came out 9.3 ns short at the slow corner, and
nearly every failing path ended on an SRAM enable pin.

What the tools said
-------------------

``build/flow/reports/placed_units.txt``::

   unit        failing  worst_ns  depth  worst path
   lane[1]         266    -9.287      6  lane[0].u_lane.tile_we$_DFF_PN0_/CLK -> lane[1].u_lane.u_tile.memory/A_MEN
   bank[10]          1    -9.261     16  ... -> bank[10].u_bank.sram.memory/A_MEN
   u_solver          9    -8.330      2  u_solver.memory.enable$_DFF_PN0_/CLK -> u_solver.memory.memory/A_MEN

The path to ``bank[10]`` reached ``A_MEN`` with a slew of 10.4 ns, and the macro's Liberty turned that into a setup
time of 10.2 ns::

   1  0.126  2.469  2.060  6.722 ^ _83930_/Y (sg13g2_a221oi_1)
   1  0.005  7.780  0.542  7.264 v _83931_/Y (sg13g2_a21oi_1)
            10.374  0.000  7.264 v bank[10].u_bank.sram.memory/A_MEN
                  -10.247  -1.997   library setup time

``report_check_types -max_slew`` listed 6,900 violations, the worst 94 ns on the ``SCE`` pins of the scan
flip-flops::

   spare_254_flop/SCE                      2.51   94.48  -91.97 (VIOLATED)
   u_solver.memory.wdata[34]$_DFF_PN0_/SCE    2.51   94.47  -91.96 (VIOLATED)

Cause
-----

Two faults added up. First, ``scan_en`` and ``test_mode`` carry case analysis in the functional constraints, so
``buffer_ports`` left them alone and ``repair_design`` never built a tree for them: about 7,000 scan-enable pins
hung on one port net. Second, the kit's cells allow 2.5 ns of slew. ``repair_design`` kept every net inside that,
but the SRAM pins allow only 0.6 ns, and a gate fed by a 2.5 ns edge extrapolates its own output slew far beyond its
table, as the ``a21oi_1`` above did.

Fix
---

``flow/global_place.tcl`` now buffers every port, places a buffer by hand beside ``scan_en`` and ``test_mode``
(``insert_buffer``), and leaves both free while the nets are repaired, so that their trees are built and the shift
paths are repaired too. ``repair_design`` runs with a slew margin of 50 % and a capacitance margin of 20 %
(``SLEW_MARGIN``, ``CAP_MARGIN`` in ``flow/config.mk``), which holds every net to about 1.25 ns.

Figures
-------

======================== ============ ============
figure                   before       after
======================== ============ ============
WNS (ns)                 -9.29        -3.42
failing endpoints        759          615
TNS (ns)                 not kept     -651.5
worst slew on ``SCE``    94.5 ns      within limit
======================== ============ ============

The paths left after this run are logic depth in the lanes (up to 51 cells in ``lane[0]``) and long buffer chains on
wide selects, which the setup repair of the next run addresses (``place_repair.rst``).
