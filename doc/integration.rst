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

In run K6b (run record *Closure run K6 from a clean checkout*), ``signoff`` gives
SIGNOFF PASS trammel_gfs for revision A with 29 checks passed. The block is not signed
off: the lane rate, the starting utilization and the spare cells' share miss their
targets in the specification. Every figure in these notes comes from
run K6b unless its text names another run. The figures were read from run K6b's
sign-off output, its final DEF and the scan shift simulation of its final netlist. The
timing views were built on run K6's first final database, which differs from run
K6b's only in the fill of some rows. These figures are of the layout of the RTL
before commit fb20420. That commit changes the tile threshold, the path of the control
registers into the core and ``WALK_CYCLES`` (interface and specification), and the
layout of its RTL is not signed off yet. Revision B is not signed off, and these notes
give no layout figure for it; Throughput gives the lane rate of both revisions' RTL.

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
on the south edge. The flow fixes the edge and the order of each group and keeps the
group within a window of its edge. The windows are y = 660.1 to 1,260.1 um on the
west edge and y = 860.1 to 1,060.1 um on the east edge, and on the south edge x = 22.0
to 342.0 um for the clock, reset and AXI4-Lite group and x = 352.0 to 432.0 um for the
test group. The table gives the span of the pin centres in run K6b's final DEF, in
micrometres from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Pin centres in run K6b (um)
   * - ``s_axis_pix_*`` (67), ``corner_*`` (146)
     - west, Metal3
     - y = 871.5 to 1,049.6
   * - ``m_axis_mod_*`` (36)
     - east, Metal3
     - y = 951.3 to 980.7
   * - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``s_axil_*`` (112), ``irq``
     - south, Metal2
     - x = 214.1 to 325.4
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, Metal2
     - x = 404.2 to 420.5

In run K6b ``clk`` stands at x = 214.08 um, followed by ``lite_clk`` at 215.04 um,
``rst_n`` at 216.00 um and ``lite_rst_n`` at 216.96 um. The block has 384 signal pins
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
     - ``lite_clk`` less ``clk``
   * - slow_1p08V_125C
     - 2.517 ns
     - 2.610 ns
     - +0.093 ns
   * - typ_1p20V_25C
     - 1.636 ns
     - 1.606 ns
     - -0.030 ns
   * - fast_1p32V_m40C
     - 1.138 ns
     - 1.061 ns
     - -0.077 ns

These are run K6b's sign-off figures in the functional mode, and the shift mode gives
the same arrivals. ``lite_clk`` arrives 0.093 ns after the ``clk`` mean at the slow
corner, and 0.030 ns and 0.077 ns before it at the typical and fast corners.

Port timing
-----------

The pixel, corner and module stream ports are registered next to their pins. The
budgets below are the part of the cycle that belongs to the chip, at the slow
corner, as the block's constraints set them. They count from the mean clock arrival
at the block's registers, not from the clock pin. An input may reach its pin up to
its budget after that edge, and an output is valid at its pin by the period less its
budget. The minimum of 0 ns means that an input must not change before that edge,
and that an output does not change before it.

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
timed only inside the block, from the pin to the first stage of the synchronizer,
within 4.0 ns in functional mode and 20 ns in shift mode.

A port register's clock can arrive earlier or later than its clock's mean. The
sign-off measures this port skew over the registers at the ports.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` port registers
     - ``lite_clk`` port registers
   * - slow_1p08V_125C
     - 0.157 ns (413 registers)
     - 0.012 ns (94 registers)
   * - typ_1p20V_25C
     - 0.122 ns (413 registers)
     - 0.012 ns (94 registers)
   * - fast_1p32V_m40C
     - 0.096 ns (413 registers)
     - 0.012 ns (94 registers)

In run K6b the worst port register stands 0.157 ns from its clock's mean arrival,
against the sign-off's limits of 0.5 ns for ``clk`` and 0.5106 ns for ``lite_clk`` in
functional mode. The sign-off times every port path with its register's own clock
arrival, and in run K6b every port path meets its budget at all three corners in
both modes.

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
``scan_out[n]`` without inversion. Chains 0 to 6 hold the ``clk`` flip-flops and
chain 7 the ``lite_clk`` ones. The counts below come from the scan shift simulation of
run K6b's final netlist, which shifts a flush of zeros, a flush of ones, a random
pattern and a closing flush of zeros through every chain at 40 ns. Every chain gave
its pattern back unchanged. The 7,158 flip-flops match the scan flip-flops of run
K6b's final DEF, and they include the 241 spare flip-flops, which sit on ``clk``
leaves with their data inputs tied high.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Bits compared
   * - 0
     - 1,008
     - 3,124
   * - 1
     - 1,009
     - 3,123
   * - 2
     - 1,009
     - 3,123
   * - 3
     - 1,008
     - 3,124
   * - 4
     - 1,009
     - 3,123
   * - 5
     - 1,009
     - 3,123
   * - 6
     - 1,009
     - 3,123
   * - 7
     - 97
     - 4,035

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
be tested through them.

Power
-----

The block has one supply pair, VDD and VSS, on TopMetal1. The SRAM supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to them inside the block. Each
supply pin is a set of TopMetal1 straps running north to south over the full core
height. The table gives the straps of run K6b's final DEF.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Width (um)
     - Centres (x, um)
     - Extent (y, um)
   * - VDD
     - 37
     - 2.2
     - 63.4 + 75.6 k, k = 0 to 36
     - 14.90 to 1,905.34
   * - VSS
     - 38
     - 2.2
     - 25.6 + 75.6 k, k = 0 to 37
     - 14.49 to 1,905.75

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
     - Block (run K6b)
     - Left for the chip's grid
   * - VDD
     - 3 % (36.0 mV)
     - 0.176 % (2.11 mV)
     - 2.824 % (33.9 mV)
   * - VSS
     - 3 % (36.0 mV)
     - 0.119 % (1.43 mV)
     - 2.881 % (34.6 mV)

The block's figures are static, at the typical corner (1.20 V), with ideal supplies
at the feed points and the activity of the testbench's ``workload`` run. Run K6b's
sign-off gives the power below with that activity. The activity comes from a
simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run K6b
   * - Total
     - 77.93 mW (64.9 mA at 1.20 V)
   * - Clock network
     - 43.78 mW
   * - SRAM macros
     - 6.31 mW
   * - Leakage
     - 23.2 uW
   * - Workload energy
     - 15.45 uJ over 198.2 us

Both revisions use the same grid. Revision B is not signed off, and its drop and
power were not measured.

Fill and density
----------------

The standard-cell rows are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8``. Run
K6b's final DEF holds 18,882 ``sg13g2_fill_1``, 17,901 ``sg13g2_fill_2``, 13,755
``sg13g2_fill_4`` and 86,334 ``sg13g2_fill_8``. The block contains no decoupling
cells, because the kit's decap cells break its Metal1 rule M1.b beside some cells.
The block's GDS contains no metal or base-layer fill, and density has not been
checked on any layer. Run K6b's DRC ran 862 rules of the kit's deck and passed without
the density rules and with the SRAM macros as the kit's black boxes. The chip's fill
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
in at the fast corner.

The views were built on run K6's first final database, and ``make views-check``
passes on them. Run K6b changed only the fill of the rows under the spares'
blockages, and the views have not been built again from run K6b's database. The
views folder holds these files.

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - ``MANIFEST.txt``
     - 1.4 kB
     - file list with sizes and SHA-256 sums
   * - ``trammel_gfs.gds``
     - 101.2 MB
     - layout
   * - ``trammel_gfs.lef``
     - 65.8 kB
     - abstract
   * - ``trammel_gfs.v``
     - 10.2 MB
     - netlist without supply pins
   * - ``trammel_gfs_fast_1p32V_m40C.lib``
     - 241.8 kB
     - Liberty model, fast_1p32V_m40C
   * - ``trammel_gfs_fast_1p32V_m40C.spef``
     - 90.8 MB
     - parasitics, fast_1p32V_m40C
   * - ``trammel_gfs_func.sdc``
     - 182.2 kB
     - constraints, func mode
   * - ``trammel_gfs_pg.v``
     - 12.4 MB
     - netlist with supply pins
   * - ``trammel_gfs_shift.sdc``
     - 182.6 kB
     - constraints, shift mode
   * - ``trammel_gfs_slow_1p08V_125C.lib``
     - 241.8 kB
     - Liberty model, slow_1p08V_125C
   * - ``trammel_gfs_slow_1p08V_125C.spef``
     - 90.8 MB
     - parasitics, slow_1p08V_125C
   * - ``trammel_gfs_typ_1p20V_25C.lib``
     - 241.8 kB
     - Liberty model, typ_1p20V_25C
   * - ``trammel_gfs_typ_1p20V_25C.spef``
     - 90.8 MB
     - parasitics, typ_1p20V_25C

The views' own timing uses the kit's libraries and reads setup +0.041 ns at the slow
corner and hold +0.025 ns at the fast corner, where the sign-off reads +0.193 ns and
+0.042 ns (run K6). The block's margin as your tools will see it is therefore thin.
The GDS in the views folder is run K6's, whose unfilled rows failed DRC in run K6a
(run record *Closure run K6 from a clean checkout*). Until the views are built again,
use the GDS that ``make final`` wrote for run K6b into build/flow/, which passed DRC.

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
the revision must learn it elsewhere. Revision B is not signed off. It has not been
built on run K6b's database, and no layout, timing, IR-drop or power figure of
revision B is given here.

Status of the figures
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Sign-off run of revision A
     - SIGNOFF PASS, 29 checks passed
     - run K6b, sign-off
   * - Setup
     - +0.193 ns at the slow corner, every endpoint met
     - run K6b, sign-off
   * - Hold
     - +0.042 ns at the fast corner, +0.094 ns in shift mode
     - run K6b, sign-off
   * - Clock arrivals and port skew
     - as under Clocks and Port timing
     - run K6b, sign-off
   * - Static IR drop
     - VDD 0.176 %, VSS 0.119 %
     - run K6b, sign-off
   * - Power, workload
     - 77.93 mW at the typical corner
     - run K6b, sign-off
   * - DRC, LVS
     - clean, SRAM macros as black boxes
     - run K6b, sign-off
   * - Pins, supply straps and fill
     - as under Pins, Power and Fill and density
     - run K6b, final DEF
   * - Scan chains
     - 8 chains shifted
     - run K6b, scan shift simulation
   * - Timing views
     - built and checked, setup +0.041 ns, hold +0.025 ns
     - run K6, first final database
   * - Density, capture-mode timing
     - not measured
     -
   * - Revision B
     - not signed off, no figure given
     -

Run K6b's sign-off gives this worst slack at each corner and mode, on the extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, functional
     - Hold, functional
     - Setup, shift
     - Hold, shift
   * - slow_1p08V_125C
     - +0.193 ns
     - +0.231 ns
     - +11.673 ns
     - +0.312 ns
   * - typ_1p20V_25C
     - +1.869 ns
     - +0.115 ns
     - +14.597 ns
     - +0.177 ns
   * - fast_1p32V_m40C
     - +2.600 ns
     - +0.042 ns
     - +16.282 ns
     - +0.094 ns

The sign-off's layout checks of run K6b read as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Run K6b
   * - Sign-off
     - SIGNOFF PASS trammel_gfs, 29 checks passed, 5 not applicable
   * - DRC
     - 0 violations of 862 rules (pass)
   * - LVS
     - 0 opens and 0 shorts (pass)
   * - LVS comparison
     - compared 212,062 instances, 75,711 nets and 386 ports
   * - Antenna
     - 0 nets break an antenna rule

Run K6b is not one clean-checkout run of one commit. It ran the ECO's second round and
the sign-off again, at a later commit, on run K6's first ECO round.

The tables of these notes are printed by scripts/integration_figures.py from a
sign-off folder, the final DEF, the views folder and the scan shift log, and you can
print them for a later run the same way. For run K6b it was run from the root of run
K6's checkout as follows, reading only the files that these runs had written::

    python3 scripts/integration_figures.py --signoff build/signoff_a3 \
        --def build/flow/final.def --views build/views/trammel_gfs \
        --scan-log build/scan/sim.log --run K6b

Throughput
----------

Each lane samples at most one module a cycle, so the grid walk of a job takes at
least cols x rows / 2 ``clk`` cycles. How close a walk comes to that depends on the
symbol's pitch, rotation and position, because the two lanes stall on bank conflicts
and wait for the four-row reorder window. You can read both after every job in
``WALK_CYCLES`` and ``CONFLICTS``. Run LR1 (run record *Lane rate through the ports*)
measured the lane rate, the modules of a lane over ``WALK_CYCLES``, through the ports
of both revisions' RTL with the module stream always ready.

.. list-table::
   :header-rows: 1

   * - Geometry
     - Revision A
     - Revision B
   * - Workload, 32 x 32 at 4.5 px, 20 degrees, 10 % keystone
     - 1.000
     - 1.000
   * - Upright squares of 10, 12, 14 and 16 columns, no conflict
     - 0.794, 0.889, 0.933, 0.992
     - the same
   * - 14 x 14 at 8.8 px, 25.25 degrees, eight positions
     - worst 0.681
     - worst 0.527
   * - Eight of the walk order sweep's worst geometries, 10 to 22 modules
     - worst 0.556
     - worst 0.544

The specification's target of 0.75 is therefore missed on geometries with bank
conflicts, in both revisions. The walk order sweep's model (run record *Walk order
sweep*) puts 6,541 of its 20,372 swept geometries
below 0.75 under either priority rule and 5,577 under alternating priority alone,
with a worst case of 0.530, all on grids of 10 to 22 modules. These shares are
estimates of that model. The slowest walk measured took 1.9 times cols x rows / 2
cycles, so allow for that on small grids. Grids of 20 modules and of 24 or more
stayed at or above 0.75 everywhere in the sweep.
