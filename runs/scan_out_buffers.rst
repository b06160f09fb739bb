Port buffers on the scan outputs
================================

The chain stitching in ``flow/spares.tcl`` at first moved each ``scan_out`` port from the tie cell that held it low in
the RTL onto the Q net of its chain's last flip-flop. ``buffer_ports`` had already put a buffer between the port and
the tie net by then, so the port lost its buffer, which was left driving nothing with its tie cell behind it. This
was found by reading the code, not in a report. Sign-off wants a buffer or pad at every port that switches.

Fix
---

The stitching now rewires the input of the port buffer to the last flip-flop and removes the tie cell that is left
without loads. On the detail-placed database of the latest run every ``scan_out`` port is driven by its
``sg13g2_buf_1``, whose input is the chain's last flip-flop, no tie cell is left dangling, and the floorplan check
still walks all eight chains (978 flip-flops each on ``clk``, 95 on ``lite_clk``).

Figures
-------

====================================== ============ ============
figure                                 before       after
====================================== ============ ============
``scan_out`` ports with a port buffer  0 of 8       8 of 8
tie cells left without loads                        0
placed WNS (ns)                                     -0.001
placed instances                                    59,308
====================================== ============ ============
