Floorplan check on a damaged database
=====================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the floorplan and scan targets:
utilization and aspect ratio, macro keep-outs, pin sides, bank orientation, scan flip-flops and clock-gate test
enables, the chains, the routing and grid layers, the Metal5 tracks over each macro, and the reach of the spare cells.
CI runs it on the database after the spare stage (``make ci-flow``), and it can be pointed at any other with
``make check-floorplan CHECK_DB=...``.

Damage
------

To see it fail, a copy of ``build/flow/placed.odb`` was changed by hand in an OpenROAD session: ``bank[2]`` turned
from R0 to MX in place, the ``scan_en`` pin moved to the west edge, and the scan input of one ``lane[0]`` flip-flop
disconnected. The check then printed, and exited with status 1::

   PASS utilization: 51.9% of a 2825 x 1886 um core (1.50:1)
   FAIL keep_outs: 16 macros, 558 cells or rows inside a 12 um halo
   FAIL pin_sides: scan_en on west
   FAIL orientation: bank\[2\].u_bank.sram.memory MX
   PASS scan_flops: 6933 scan flip-flops, 0 plain ones, 48 clock gates, 0 off scan_en
   FAIL chains: chain 5 breaks after 106 flip-flops (0 scan inputs, ports )
   PASS layers: Metal1, Metal2 pin, Metal3 pin, Metal5, TopMetal1, TopMetal1 supply pin
   FAIL macro_tracks: at most 237% of the Metal5 tracks over a macro taken by the grid
   PASS spares: 260 groups, every kind within 80 um of every cell, 3.3% of the cell area
   check_floorplan: 5 checks failed

Turning the bank about its origin also moved it down by its own height onto the channel cells, which the keep-out
and Metal5 checks caught as well. On the undamaged database every check passes.

The check also failed on a real fault once: the spare cells that legalization had moved out of reach
(``spares_reach.rst``).
