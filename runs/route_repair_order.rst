Repair order at the global route
================================

Run G3's global route (record *Anchored placement*) read -2.20 ns of setup, TNS -79.70 ns, with 54 failing families,
all but one on the stall path from a lane's request address through the crossbar's conflict compare to the
enables of the lane's clock-gate copies. Its own setup repair had reached -0.31 ns before the antenna repair. Run
H1 is run G3's tree and repair after the tree (the same ``post_cts.odb``) with the changed global-route stage, at 4
threads in a build folder of its own.

Cause
-----

The stage repaired setup once, ahead of the antenna repair. The 523 diodes of run G3 loaded their nets and took 52
drivers past the fanout limit of 8, and the slew and fanout repair after them split those nets with the smallest
buffer, with no timing repair after it. The worst path of run G3 ended in two such buffers::

     8    0.220    1.375    1.121    5.492 ^ fanout12006/X (sg13g2_buf_1)
     ...
     8    0.298    1.870    1.506   11.953 ^ fanout11933/X (sg13g2_buf_1)
                   1.882    0.127   12.080 ^ lane[1].u_lane.u_hold_gate.gate_cell_r50/GATE (sg13g2_slgcp_1)
                                                                        -2.204   slack (VIOLATED)

Fix
---

- The global-route stage repairs setup again after the antenna repair and its slew and fanout repair, within an
  incremental route. Run H1's second setup repair resized 45 cells and added 4 buffers.
- Antenna repair holds the spare groups in place while it legalizes its diodes, and takes any diode off a clock net
  (none was put on one in run H1).
- Cells that the repairs leave beyond the spares' reach are pulled in at the end of the stage (not yet run).

A second fault showed on run H1: the worst path left was ``lite_rst_n`` to its synchronizer's first stage, -0.33 ns.
The reset ports were bounded by a maximum delay of 4.0 ns with their input delay set at the mean clock arrival of
their domain, so the bound counted the clock's latency at the registers (3.78 ns for ``lite_clk``) as if it were
part of the path. Both SDCs now set the reset ports' input delay at the port's own clock edge, so the bound covers
the port-to-synchronizer path only, as the constraint's comment states.

Figures
-------

Slow and fast corners together on the global route's parasitics; the last column reads run H1's database with the
corrected reset-port constraint.

=================================== ================ ================ =================
figure                              run G3           run H1           run H1, new SDC
=================================== ================ ================ =================
setup before the first repair       -3.32 ns         -2.30 ns
setup after the first repair        -0.31 ns         -0.31 ns
setup at the end of the stage       -2.20 ns         -0.33 ns         -0.05 ns
TNS at the end of the stage         -79.70 ns        -0.41 ns         -0.08 ns
hold                                -0.31 ns         -0.21 ns         -0.21 ns
diodes                              523              656
overflow                            0                0
instances                           74,134           74,117
stage time                                           11 min
=================================== ================ ================ =================

The three endpoints left at -0.05 ns are bank read-data registers behind a late bank clock pin, and the hold misses
(``bank[6]`` and ``bank[8]`` write data, address and read-data scan inputs, -0.21 ns) have the same cause: those
banks' clock pins arrive up to 0.85 ns after the registers that feed them, through balancing chains whose routes go
round bank rows. The tied SRAM pins still read 0.68 ns of slew against 0.38 ns. Run H1's floorplan check passes
every item but the spares: a few cells stand up to 10 um beyond the reach of some kind. Its chain check had failed
on the hold repair's delay cells on the shift paths, which the check now follows like buffers.
