Trammel-GFS integration notes
=============================

Trammel-GFS is one flat hard block, ``trammel_gfs``, in IHP SG13G2. Its die is
2,859.36 x 1,920.24 um with a core of 2,835.36 x 1,890.00 um, a 12.00 um margin in x
and 15.12 um in y. It holds 16 SRAM macros and runs from one supply (VDD, VSS) on two
synchronous clocks: ``clk`` at 117.5 MHz and ``lite_clk`` at half that rate, from the
chip's divider at the southwest corner. Signals are routed on Metal1 to Metal5, the
power grid uses Metal5 and TopMetal1, and TopMetal2 is left free over the whole block
for the chip. The behaviour at the ports and the registers is given in the
*Trammel-GFS interface* document, and the structure behind it in the
*Trammel-GFS specification*.

Revision A is signed off in run K6b (run record *Closure run K6 from a clean
checkout*): SIGNOFF PASS with setup +0.193 ns at the slow corner and hold +0.042 ns
at the fast corner, IR drop 0.176 % on VDD and 0.119 % on VSS, and 77.93 mW with the
workload's activity (43.78 mW in the clock network, 6.31 mW in the SRAMs). Revision B
is not signed off. The tables below have not been rebuilt from run K6b: they come from
run C3 (run record *Detailed route of the closure flow*), an earlier routed layout, and
from the ``signoff`` run on it, unless a row names another run. The same name was used
for an earlier run in the record *First full pass*, and that run is not meant here.

Placement in the chip
---------------------

The data flow runs west to east. Place the block unrotated, with its west edge
facing the cropper and the symbol finder and its southwest corner at the chip's
clock pad and divider. The module stream leaves on the east edge towards the
decoder. If you rotate the block by 90 degrees, its TopMetal1 straps run parallel
to the chip's TopMetal2 straps, and the IR-drop figure under Power no longer holds.

The block uses all layers from Metal1 to TopMetal1 inside its outline. Route the
chip's signals across it on TopMetal2 only.

Pins
----

Signal pins sit on the die edge, on Metal3 on the west and east edges and on Metal2
on the south edge. The flow fixes the edge, the region and the order of each group
(*Trammel-GFS specification*, Floorplan). The positions in the table are those of
run C3, in micrometres from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Region allowed by the flow
     - Run C3
   * - ``s_axis_pix_*`` (67), ``corner_*`` (146)
     - west, Metal3
     - y = 660.1 to 1,260.1
     - y = 871.5 to 1,049.6
   * - ``m_axis_mod_*`` (36)
     - east, Metal3
     - y = 860.1 to 1,060.1
     - y = 951.3 to 980.7
   * - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``s_axil_*`` (112), ``irq``
     - south, Metal2
     - x = 22.0 to 342.0
     - x = 214.1 to 325.4
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, Metal2
     - x = 352.0 to 432.0
     - x = 404.2 to 420.5

In run C3 ``clk`` stands at x = 214.08 um and ``lite_clk`` next to it at
215.04 um, followed by ``rst_n`` and ``lite_rst_n``. The block has 384 signal pins
and the two supply pins described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - 40 ns (25 MHz)
   * - ``lite_clk``
     - 17.02 ns, ``clk`` divided by two
     - 40 ns, in phase with ``clk``

``lite_clk`` must come from a divider of ``clk``, so that each rising edge of
``lite_clk`` coincides with a rising edge of ``clk``. The two clocks are timed as one
clock and its generated clock, and no path between them passes a synchronizer. At
the two ports the rising edges may be up to 0.2 ns apart either way. The block's
constraints add this skew to the uncertainty of all paths between the two clocks,
giving 0.46 ns for setup and 0.25 ns for hold, in both modes. In your
constraints, declare the divider's output as a clock generated from ``clk`` divided
by two. In shift mode the tester drives both ports at 25 MHz from one source,
within the same 0.2 ns.

The block's clock trees start at the two pins. Their mean insertion delays, from the
pin to the clock pins of the registers, are given below. When you build the chip's
clock tree, take the block's clock pins as sinks with these delays, so that the
chip's registers at the block's ports are balanced with the block's registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``lite_clk`` mean arrival
   * - slow_1p08V_125C
     - 2.763 ns
     - 3.484 ns
   * - typ_1p20V_25C
     - 1.790 ns
     - 2.120 ns
   * - fast_1p32V_m40C
     - 1.244 ns
     - 1.378 ns

These are run C3's sign-off figures. Its ``lite_clk`` tree was built before the
delay chain at the ``lite_clk`` pin was trimmed, and the trim has brought
``lite_clk`` to 0.21 ns after the ``clk`` mean on run C4's placement estimate. The
routed figure after the trim is not yet measured.

Port timing
-----------

The pixel, corner and module stream ports are registered next to their pins. The
budgets below are the part of the cycle that belongs to the chip, at the slow
corner. They count from the mean clock arrival at the block's registers, not from
the clock pin. An input may reach its pin up to its budget after that edge, and an
output is valid at its pin by the period less its budget. The minimum of 0 ns means
that an input must not change before that edge, and that an output does not change
before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (functional mode)
   * - ``s_axis_pix_*``, ``corner_*``, in and out
     - ``clk``
     - 3.8 ns
   * - ``m_axis_mod_*``, in and out
     - ``clk``
     - 4.3 ns
   * - ``s_axil_*`` and ``irq``
     - ``lite_clk``
     - 8.5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 4.25 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``lite_clk``
     - 8.5 ns
   * - ``rst_n``, ``lite_rst_n``
     - none
     - asynchronous, no hold check

In shift mode all ports get 20 ns in and out. The budgets assume that each
input is driven by a ``sg13g2_buf_4`` and each output loads 10 fF. A weaker driver
or a larger load must be timed with the block's timing views. The reset ports are
timed only inside the block, from the pin to the first stage of the synchronizer.

Resets
------

Both resets are active low and may be asserted at any time, in either order, alone
or together. Each is synchronized to the clock of its domain through three stages on
assertion as well as on release, and you can drive them from any reset source. The
clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (34.04 ns)
   * - ``lite_rst_n``
     - ``lite_clk``
     - 4 ``lite_clk`` cycles (68.08 ns)

At power-up, assert both resets for at least their minimum lengths with the clocks
running and release them in any order. A core reset alone aborts a job, and the
module stream can then stop without ``m_axis_mod_tlast``. Reset the decoder with
``rst_n`` to avoid a partial grid. The pixel source needs no reset, because the
block drops a cut-off region up to its next ``tlast``. What each reset does alone
is given under Resets in the *Trammel-GFS interface* document.

In ``test_mode`` the synchronizers are bypassed, and each reset pin drives the clear
pins of its domain directly. The tester must then hold the resets steady through
whole shift cycles.

Scan and test
-------------

All flip-flops are scan flip-flops on eight chains. Each chain holds one
clock domain, so no lockup latch is needed, and runs from ``scan_in[n]`` to
``scan_out[n]`` without inversion. The counts below come from tracing run C3's final
netlist. They include the 243 spare flip-flops, which sit on ``clk`` leaves with
their data inputs tied high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 6
     - ``clk``
     - 1,009
   * - 7
     - ``lite_clk``
     - 97

Chains 0 to 6 take the ``clk`` flip-flops in vertical slices of the core from west
to east. Each climbs the west half of its slice and comes down the east half, so
that both ends lie near the scan pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_en``
     - 0
     - 1, opens all clock gates and disables the SRAMs
   * - ``test_mode``
     - 0
     - 1, bypasses both reset synchronizers

Only the functional and the shift modes are constrained. A capture mode with
``test_mode`` high is not timed, and no ATPG patterns are part of the hand-off. The
SRAM macros' BIST pins are tied inactive inside the block, so the memories cannot
be tested through them. The scan shift simulation passed on all eight chains of
run D1's final netlist and has not yet been run on run C3's.

Power
-----

The block has one supply pair, VDD and VSS, on TopMetal1. The SRAM supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to them inside the block. Each
supply pin is a set of TopMetal1 straps, 2.2 um wide, running north to south over
the full core height (y = 14.5 to 1,905.3 um).

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Centers (x, um)
   * - VDD
     - 37
     - 63.4 + 75.6 k, k = 0 to 36
   * - VSS
     - 38
     - 25.6 + 75.6 k, k = 0 to 37

Connect the chip's TopMetal2 straps to these straps where they cross. The static
IR-drop figure assumed east-west TopMetal2 straps at a pitch of 150 um for each
rail, with VDD straps at y = 75 + 150 k um and VSS straps half a pitch above them
(y = 150 + 150 k um), and fed each rail only at the crossings with a strap of the
same net. That gave 481 feed points for VDD and 456 for VSS. If the chip's straps
have another pitch or offset, give them to the block's owners, who set
``FEED_PITCH`` in flow/config.mk, write the new feed points with
``make power-sources`` and run the IR check again.

Static IR drop is limited to 3 % per rail, counted from the chip's supply pads to
each cell. Because the block's drop and the chip's drop add, the chip's grid, from
the pads to the feed points over the block, may take only what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block (run C3)
     - Left for the chip's grid
   * - VDD
     - 3 % (36.0 mV)
     - 0.231 % (2.77 mV)
     - 2.769 % (33.2 mV)
   * - VSS
     - 3 % (36.0 mV)
     - 0.106 % (1.27 mV)
     - 2.894 % (34.7 mV)

The block's figures are static, at the typical corner (1.20 V), with ideal supplies
at the feed points and the activity of the testbench's workload run. With that
activity run C3 draws 80.96 mW (67.5 mA), of which 46.80 mW goes to the clock
network and 6.31 mW to the SRAM macros. Both revisions use the same grid, but
revision B's drop is not yet measured.

Fill and density
----------------

The standard-cell rows are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8``. The
block contains no decoupling cells, because the kit's decap cells break its Metal1
rule M1.b beside some cells. The block's GDS contains no metal or base-layer fill,
and density has not been checked on any layer. Run C3's DRC passed without the
density rules and with the SRAM macros as the kit's black boxes. The chip's fill
must cover the block's area, and the chip's density check must include it.
Revision B changes metal only, so keep the chip's fill of the layers below Metal1
over the block unchanged from revision A.

Timing views
------------

``make final`` writes the GDS and the netlist, with and without supply pins, into
build/flow/. ``make views`` builds the timing views from the final database into
build/views/trammel_gfs/:

* a LEF abstract with the signal pins described under Pins and the supply pins on
  TopMetal1;
* a Liberty timing model for each corner in the table below;
* the SPEF of each corner;
* a stand-alone SDC for each mode (``func`` and ``shift``), which needs no file of
  the block's sign-off setup.

Each Liberty model is written in a session that loads its corner alone. With
several corners loaded, the model writer gives all models the slow corner's
clock-to-output delays. For flat timing of the chip, read the netlist and the SPEF
of the corner for the block's instance instead of the Liberty model.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Wire RC
     - Used for
   * - slow_1p08V_125C
     - 1.08 V
     - 125 C
     - nominal x 1.12
     - setup and port budgets
   * - typ_1p20V_25C
     - 1.20 V
     - 25 C
     - nominal
     - power, IR drop and clock-pin slew
   * - fast_1p32V_m40C
     - 1.32 V
     - -40 C
     - nominal x 0.88
     - hold

Setup and hold are checked at all three corners with a 5 % derate on cells and nets.
The kit has no SRAM view at -40 C, and the 1.32 V, -55 C view of each macro stands
in at the fast corner. No timing view has yet been built from a routed layout, and
none of their figures is measured.

Revisions A and B
-----------------

Revision B is a metal-only change of revision A, made from spare cells on revision
A's routed database. Both revisions ship. Software sees the changes described
under Revision B in the *Trammel-GFS interface* document.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Outline, pins, supply straps and LEF
     - as above
     - the same
   * - Instances and layers below Metal1
     - as above
     - the same, no instance added or moved
   * - Bank conflicts
     - won by the lane that ``CTRL.PRIO`` names
     - alternate between the lanes, starting with ``CTRL.PRIO`` after ``rst_n``
   * - ``STATUS.OUTSIDE`` (bit 5)
     - reads 0
     - set by a module center outside the region, cleared by writing 1, onto
       ``irq`` through ``IRQ_EN`` bit 5
   * - ``ID``
     - 0x5447_0001
     - 0x5447_0001
   * - Module bits and fitted homography
     - as specified
     - the same
   * - ``CONFLICTS``, ``WALK_CYCLES`` and job length
     - as measured
     - can differ
   * - Timing views
     - one set
     - a separate set, written from revision B's database

Note that ``ID`` does not tell the revisions apart, so software that needs to know
the revision must learn it elsewhere. Revision B's ECO script has built its routed
database and its layer XOR against revision A only on run C3's layout, which is not
signed off, and revision B's layout and timing checks have not run, so none of its
physical figures is measured.

Status of the figures
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Setup, slow corner
     - -0.43 ns on 19 of 15,306 endpoints, all inside the block
     - run C3, sign-off
   * - Hold
     - -0.015 ns at the fast corner (2 endpoints), -0.003 ns in shift (1 endpoint)
     - run C3, sign-off
   * - Static IR drop
     - VDD 0.231 %, VSS 0.106 %
     - run C3, sign-off
   * - Power, workload
     - 80.96 mW at the typical corner
     - run C3, sign-off
   * - DRC, LVS
     - clean, density not checked
     - run C3, sign-off
   * - Scan chains
     - traced on run C3's netlist, shifted on run D1's
     - runs C3 and D1
   * - Timing views
     - not yet built
     -
   * - Routed ``lite_clk`` insertion after the trim
     - not yet measured
     -
   * - Revision B layout, timing and IR drop
     - not yet measured
     -

The ECO stage on run C3 brought setup to -0.20 ns and hold to -0.012 ns at
sign-off, but its route left 42 clock trunk nets open, and its result cannot be
used.
