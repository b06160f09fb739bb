Trammel-GFS specification
=========================

Trammel-GFS is the perspective grid fitter and module sampler of a matrix-code
reader. It receives a located symbol's four corners and its cropped 256 x 192 pixel
region of interest, fits a homography from the corners, refines it by least squares
on the edges of the timing patterns, samples every module center and sends the
module bits to the decoder. It is one flat block, level ``trammel_gfs``, in IHP
SG13G2 with 16 SRAM macros, clocked at 117.5 MHz. Because the block is flat, its own
timing is the flat timing, and no partition has views of its own.

The ports, registers, stream formats, job sequence and reset behaviour are given in
the *Trammel-GFS interface* document. This document gives the structure behind them,
the arithmetic, the clocking and the physical plan, with the sizes and margins
derived.

.. contents::
   :local:

Data flow
---------

A job runs through the units below in this order. The loader fills the pixel banks
and the tile copies while the corner word is taken. The solver fits the first
homography from the corners. Each refinement round lets the lanes sample the timing
patterns, the edge finder writes the edges to the edge list, and the solver builds
and solves the normal equations. The lanes then walk the whole grid, and the output
packer sends the rows in order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Loader
     - ``tg_loader``
     - Takes the pixel stream and the corner word, writes the twelve banks, finds
       each 16 x 16 tile's minimum and maximum and writes the tile records to every
       tile copy. Holds the corner word and returns the one corner that the solver
       selects.
   * - Pixel banks
     - ``tg_bank`` (x12)
     - 512 x 64 SRAM with its read-capture register beside the macro.
   * - Bank arbiter and crossbar
     - ``tg_fetch``
     - Conflict check, grant, lane stall and bank address drive, and the read
       crossbar from 12 banks to 8 fetch slots.
   * - Sample lane
     - ``tg_lane`` (x ``LANES``)
     - Walks module centers through the homography, fetches 2 x 2 pixels,
       interpolates and thresholds against the tile threshold.
   * - Edge finder
     - ``tg_edge``
     - Turns timing-pattern samples into subpixel edge positions in the edge list.
   * - Geometry solver
     - ``tg_solver``
     - Job sequencing, corner check, normal equations around one shared
       multiply-accumulate, LDL\ :sup:`T` solve with a pivot floor.
   * - Output packer
     - ``tg_outpack``
     - Reorder window of four grid rows and the module stream.
   * - Registers
     - ``tg_regs``
     - AXI4-Lite slave, control, status and interrupt.
   * - Wrappers
     - ``tg_clock_gate``, ``tg_reset_sync``, ``tg_sram_*``
     - Kit clock gate, reset synchronizer and SRAM macros.

``LANES`` sets the number of sample lanes. The RTL elaborates for 1 to 3 lanes, and
the block is built with 2. With three lanes, the lanes rank from lane ``CTRL.PRIO``
(in revision B, ``CTRL.PRIO`` XOR the priority toggle) upward, and a lane is granted
unless it clashes with a lane granted before it. Twelve banks do not serve three
neighbouring rows. On the workload geometry two lanes take 512 cycles without a
conflict. In revision A three lanes took 465 to 484 cycles with 125 to 145 conflict
cycles on two symbols under either ``CTRL.PRIO`` (run RT2, run record *Round and walk
timing*), and on another placement of the same grid, centred on (128, 96), 465 cycles
with 146 conflict cycles under ``CTRL.PRIO`` 0 and 491 with 137 under ``CTRL.PRIO`` 1
(run RT3). Revision B took 499 to 522 cycles on the two symbols, and 532 with 284
conflict cycles and 527 with 277 on the other placement (run RT4), so a third lane can
lower the throughput. The three-lane walk depends on the symbol's exact placement, its
fit and the revision, so these figures give no fixed gain for a third lane.
Only two lanes give the 16 macros and 8 fetch slots of the plan and a priority toggle
that alternates between two lanes (revision B).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - Pixel banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 12
     - 784.48 x 191.34
     - 48 KiB image, one word of 8 pixels per address
   * - Tile copies
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2
     - 236.8 x 118.78
     - tile records (minimum and maximum), one copy per lane, 192 words used
   * - Edge list
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - up to 256 edges
   * - Normal equations
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - symmetric 8 x 8 system, right-hand side and solution

The macros add up to 1.957 mm\ :sup:`2`. Every macro reads in one cycle with a
clock-to-output of 6.48 ns at the slow corner, so each output is registered by a row
of flip-flops next to its pins before any other logic. Each wrapper ties the write
mask ``A_BM`` to all ones (the mask enables a bit's write), ties the BIST pins
inactive and ``A_DLY`` to 1, and holds ``A_MEN`` low while ``scan_en`` is high.

Bank interleave
~~~~~~~~~~~~~~~

For pixel (x, y), let k = 32 (y >> 2) + (x >> 3), which runs from 0 to 1535 within
each row phase. The pixel lies in bank 3 (y mod 4) + (k mod 3) at address k / 3, in
byte x mod 8 of the word. A 2 x 2 fetch reads rows y and y + 1, which lie in
different row phases, and words k and k + 1 of each row, which lie in different
banks. It therefore reads each bank at most once, and reads only two banks when
x mod 8 is not 7.

The fetch base is clamped so that a 2 x 2 fetch never reaches past the region. Let
``xi`` be the integer part of the center's x. If x < 0 the base is 0 with fraction 0.
If ``xi`` >= 255 the base is 254 with the whole weight on pixel 255. Otherwise the
base is ``xi``. The same rule holds in y with 190 and 191. The clamp is separate from
the outside flag.

Sample lane
-----------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Grid index
   * - 1
     - Numerator and denominator step
   * - 2 to 6
     - Reciprocal of the denominator
   * - 7 to 8
     - x and y products
   * - 9
     - Outside flag, fetch clamp, bank index, address and fraction, tile index
   * - 10
     - Conflict check, grant, lane stall, bank address and tile address drive
   * - 11
     - SRAM read, captured at the bank, and tile copy read
   * - 12
     - Crossbar to the lane's four fetch slots, tile capture
   * - 13
     - Pixel select and horizontal interpolation
   * - 14
     - Vertical interpolation and threshold against the tile threshold
   * - 15
     - Module bit into the reorder window, whose beat register drives the port

Latency is counted from the cycle in which a grid index is registered in stage 0 to
the cycle in which its bit stands in the beat register that drives
``m_axis_mod_tdata``. It is 15 cycles without conflicts. The reorder window is sized
for at most 16, and an assertion in the RTL checks every module against that bound
in every simulation.

Stage 10 is the critical control path. From both lanes' registered bank indices, the
conflict check, the grant and the stall reach the bank address pins and the clock
gate of every lane register of stages 0 to 10 in one cycle. A stall closes that
clock gate, so no register of the held stages needs a hold multiplexer. Stages 11 to
15 never stall.

Walk order
~~~~~~~~~~

The lanes use row interleave. Lane ``l`` starts at column 0 of row ``l`` and issues
one grid index a cycle, left to right, and then moves on to row ``j + LANES``. Both
lanes issue their first index in the same cycle. With an odd row count, lane 0 walks
the last row alone. The numerators and the denominator are stepped by additions
along the walk, and the row-start values are stepped by additions at each row
change.

A lane does not issue a module whose row lies four or more rows past the oldest row
not yet sent. It waits instead, and such a wait is no conflict. The first module of
row r + 4 can enter stage 0 at the ``clk`` edge after the one that accepts the beat of
row r. A lane that waits sends bubbles down its stages, and a stall holds them like
any other stage. Back-pressure on the module stream holds the oldest row, so the
lanes stop once they are four rows ahead.

The order was chosen by a cycle model of the lanes, the arbiter and the reorder
window, which swept pitch from 3 to 24 px, rotation from 0 to 90 degrees and four
sub-pixel offsets for thirteen candidate orders under fixed and under alternating
priority. The run record *Walk order sweep* in runs/ has the method and the tables.
No order had a better worst case than row interleave (0.530). Among the orders
within 0.01 of it, row interleave lost the fewest cycles below the 0.75 pace. On the
workload geometry (32 x 32 grid, 4.5 px pitch, 20 degrees, 10 % keystone) the model
gives 1.000 under both rules.

Limits of the interleave
~~~~~~~~~~~~~~~~~~~~~~~~

The slower lane stays below 0.75 modules a cycle on these swept geometries, under
fixed or alternating priority or both.

.. list-table::
   :header-rows: 1

   * - Grid
     - Share of its swept geometries
     - Worst lane rate
     - Where
   * - 10 x 10
     - 79 %
     - 0.543
     - pitch 11 to 18 px, any rotation
   * - 12 x 12
     - 41 %
     - 0.567
     - pitch 9.25 to 15 px
   * - 14 x 14
     - 36 %
     - 0.530
     - pitch 8.5 to 13 px
   * - 16 x 16
     - 13 %
     - 0.598
     - 7.5 to 8.9 px at 19 to 32 degrees, 8.6 to 9.5 px at 11 to 14 degrees
   * - 18 x 18
     - 0.2 %
     - 0.740
     - 7.5 px at 20 degrees, 8 px at 18 degrees
   * - 22 x 22
     - 0.5 %
     - 0.733
     - 8 px at 1 degree

The shares and worst rates of this table are estimates from the sweep model, whose
window lets row r + 4 issue one cycle later than the RTL does.

Without any conflict, in both revisions, a square walk of 10 columns runs at 0.794
(63 cycles), 12 columns at 0.889 (81), 14 at 0.933 (105) and 16 at 0.992 (129), as
measured in run LR1 (run record *Lane rate through the ports*), and by the window rule
a walk of 18 or more columns at 1.000. Grids whose 2 x 2 fetches all straddle a word
boundary, such as an upright grid at 16 px, need four of the three banks of a row
phase under any order.

Lane rate
~~~~~~~~~

The lane rate of a walk is the slower lane's module count divided by the cycles from
the first to the last grid index issued in the walk, both included, without pipeline
fill. A grid index counts as issued in the cycle it enters stage 0, which a held lane
delays until its hold ends. ``WALK_CYCLES`` gives that cycle count. With two lanes and
an even row count, each lane walks ``cols x rows / 2`` modules.

The specification requires at least 0.75 modules per cycle per lane over a full grid
walk, conflicts included. The design meets this on the workload geometry, whose walk
meets no conflict, and misses it on many geometries with conflicts. The walk order
sweep puts 6,541 of its 20,372 geometries below 0.75 under either rule and 5,577 under
alternating priority, with a worst lane rate of 0.530, all on grids of 10 to 22
modules. These are estimates from the sweep model (see Limits of the interleave).
Without any conflict the four-row window holds square walks of 10, 12, 14 and 16
columns to 0.794, 0.889, 0.933 and 0.992. Through the ports, the worst of 42 walks of
21 geometries in run LR1 reads 0.556 in revision A and 0.527 in revision B.

Arithmetic
----------

All shifts below are arithmetic (towards minus infinity), and all numbers are two's
complement. The Python reference model in model/ computes exactly these integers.

Lane center
~~~~~~~~~~~

Every sample point lies on the lattice u' = m / 256, v' = n / 256 with integer m and
n. A module center (i, j) is m = 8i + 4, n = 8j + 4. The timing row is sampled at
m = 2k + 1, n = 4 (v = 0.5 module) for k = 0 to 4 cols - 1, and the timing column at
m = 8 cols - 4, n = 2k + 1 for k = 0 to 4 rows - 1, four points a module.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
   * - 1
     - Each parameter is cut to Q4.20 (p' = p >> 8). The accumulators are
       NX = a'm + b'n + (c' << 8), NY = d'm + e'n + (f' << 8) and
       ND = g'm + h'n + 2\ :sup:`28`, 34 bits, exact. They are reached by additions
       only: the start point from c', a' and b' terms, a step of a' x 8 along a row of
       the walk (a' << 1 along the timing row, b' << 1 along the timing column), and
       a step of the row-start values at each row change.
   * - 2
     - A denominator outside [2\ :sup:`24`, 2\ :sup:`32`) (1/16 to 16) marks the
       sample invalid. Otherwise k = 31 - floor(log2 ND) and M = (ND << k) >> 14 (1.17,
       in [1, 2)).
   * - 3
     - Seed r0 = SEED[M[16:9]], SEED[i] = floor((floor(2\ :sup:`21` / (513 + 2i)) + 1) / 2),
       from 1025 to 2044. Xn = NX >> (14 - k) and Yn = NY >> (14 - k). Xn outside
       [-2\ :sup:`20`, 2\ :sup:`20`) is an overflow.
   * - 4 and 5
     - Newton residue delta = (2\ :sup:`28` - M r0) >> 9 (12 bits) and seeded
       ratios XR = (Xn r0) >> 10, YR = (Yn r0) >> 10 (22 bits). Each product is split
       over the two stages.
   * - 6 and 7
     - One Newton step on the ratio: x = ((XR << 10) + (XR >> 9) delta + 2\ :sup:`11`) >> 12,
       likewise y, each product split over the two stages.
   * - 8
     - Saturation to 20 bits. An invalid denominator gives -2\ :sup:`19` for both
       coordinates, which reads as outside. An overflow gives the limit of the
       numerator's sign.

The result x_c, y_c is in pixels with 8 fractional bits. Against floating point, on
1000 random geometries with denominators from 0.5 to 2 (569,874 points), the worst
error is 0.0061 px.

Sample, threshold and outside flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch base and fractions come from the clamp of the bank-interleave section, with
4-bit fractions fx = x_c[7:4] and fy = y_c[7:4]. The sample value is
((p00 (16 - fx) + p10 fx) (16 - fy) + (p01 (16 - fx) + p11 fx) fy), an 8.8 number.
The tile of the center is t = 16 (py >> 4) + (px >> 4) with px and py the integer
parts clamped to the region. The threshold is the minimum plus maximum of the tile's
record, and the module bit is 1 (dark) when 2 value < threshold x 256. In the grid
walk, a center with x_c < 0, x_c >= 256, y_c < 0 or y_c >= 192 raises ``outside`` and
reads 0.

The loader writes each tile's record as follows. The range of a tile is its maximum
less minimum, and the noise floor F of tile row r is the least range among the tiles
of rows 0 to r. A tile of row r whose range is below 2F + 8 is flat. A flat tile's
record is the minimum and maximum of the widest tile in its 3 x 3 neighbourhood, which
holds the tiles of rows r - 1 to r + 1 and columns c - 1 to c + 1 that lie in the
region, the tile itself included. Among equal ranges the tile of the leftmost column
is taken, and in that column the upper one. Where the widest tile's range is below the
flat tile's 2F + 8 as well, a flat tile outside column 0 takes the record of the tile
on its left instead. Every other tile's record is its own minimum and maximum.

The floor measures the noise of a one-colour tile, so a flat tile is one that holds a
single colour with about that noise, and it takes the midpoint of a neighbour that
holds both colours. Inside a one-colour area wider than a neighbourhood (about 48 px,
such as 3 x 3 modules of one colour at 21 px a module), the tiles take the record
found at the area's left edge. A tile that holds both colours of a symbol keeps its
own midpoint as long as the symbol's contrast is at least 2F + 8. The rule does not
cover these inputs:

- A one-colour area wider than a neighbourhood that reaches column 0 of the region
  has no record to its left, and its tiles there keep a midpoint in the noise.
- A symbol whose contrast is below 2F + 8 has flat tiles throughout.
- The floor misjudges the noise where rows 0 to r hold no one-colour tile, or where
  a one-colour area there carries less noise than the symbol (a clipped or painted
  area), and noise that varies over the region is not followed.
- A flat tile beside other print (a mark or a second symbol) takes that print's
  midpoint when its tile is the widest neighbour, and passes it on to the one-colour
  area to its right.

Edge finder
~~~~~~~~~~~

Samples of one timing pattern arrive in order. A sample is dark when
value < threshold x 128, with the sample's threshold as given under Sample, threshold
and outside flag. Where samples k and k + 1 differ, an edge is recorded at boundary
b = (k + 3) >> 2, if b lies in 1 to N - 1 (N = cols for the row, rows for the column)
and the boundary has no edge yet. The crossing level is the mean of the two samples'
thresholds.

The pair is taken from its dark side. After a dark sample k the numerator is
level - s\ :sub:`k` and the denominator s\ :sub:`k+1` - s\ :sub:`k`, on values
truncated to 8.4, and after a light sample both are negated. The fraction t is 0 when
either is zero or negative, 63/64 when the numerator is at least the denominator, and
otherwise their quotient rounded down to 1/64, computed by a divider per lane at two
bits a cycle. With x\ :sub:`k` and x\ :sub:`k+1` truncated to 1/32 pixel, the edge is
x = x\ :sub:`k` + t (x\ :sub:`k+1` - x\ :sub:`k`) rounded down to 1/32 pixel,
likewise y, clamped to 0 to 255.96875. The edge word is {axis, boundary[4:0],
y[12:0], x[12:0]}. Row edges are stored from address 0 and column edges from address
128, so the list order does not depend on which lane ends first.

Solver
~~~~~~

The solver fits p = (a, ..., h) by least squares on the rows
[u' v' 1 0 0 0 -u'x' -v'x'] p = x' and [0 0 0 u' v' 1 -u'y' -v'y'] p = y' of every
point. Points are the four corners at grid (0, 0), (cols, 0), (cols, rows) and
(0, rows), and in each refinement round also every edge, at grid (b, 0.5) for a row
edge and (cols - 0.5, b) for a column edge. Grid coordinates are held as
u' = U / 64, v' = V / 64 with 7-bit U and V, and pixels as x' = X / 65536 with 18-bit
X.

The normal equations are built from 23 distinct moments, each accumulated exactly
at 2\ :sup:`-44` in a 56-bit accumulator, so the result does not depend on the order
of the points. Each moment is then stored in the normal-equation memory as a number
m 2\ :sup:`e` with a 25-bit mantissa and a 10-bit exponent, normalized with
truncation. The one multiply-accumulate has a 25 x 14 radix-4 Booth multiplier over
two stages and forms a 25-bit by 25-bit product in two passes (high and low limb of
one operand). Its accumulator adds in two 29-bit halves one cycle apart.

The system is solved by LDL\ :sup:`T` without square roots, with the pivot reciprocal
from a sequential divider (one bit a cycle), then by forward and back substitution.
A pivot D\ :sub:`j` is accepted only if it is positive and its exponent is at least
the exponent of M\ :sub:`jj` minus 16, so D\ :sub:`j` must be at least about
2\ :sup:`-17` of its diagonal entry. A rejected pivot, an accumulator overflow or a
result outside Q4.28 rejects the round. In round 0 that ends the job with
``STATUS.CORNERS``, in a refinement round it sets ``STATUS.PIVOT`` and keeps the
previous homography.

The solver reads the corners one at a time from the loader, which holds the corner
word beside the corner pins and returns the 36-bit corner that the solver selects in
the same cycle. Only that corner and the 2-bit select cross the die, rather than
the whole 144-bit word.

The corner check runs before round 0 in exact integer arithmetic on the corner word:
each of the four cross products of consecutive edge vectors (top-left to top-right,
top-right to bottom-right, and so on) must be positive.

Round 0 takes 2,422 cycles including the corner check. A refinement round with E
edges samples the timing patterns and then fits in 2,314 + 72 E cycles. The sampling
took 80 to 221 cycles on the bench cases, so a round took 2,394 to 2,535 + 72 E cycles,
about 4,800 cycles for 32 edges on a 32 x 32 grid (run RT2, run record *Round and walk
timing*). These figures are no bounds: the sampling takes fewer cycles on smaller grids
and more on larger ones and with more bank conflicts of the timing samples. On 200
random geometries the corner fit lies within 0.0054 px of the true homography, and the fit on clean edges within
0.015 px. These are measured figures, not bounds. Beyond the pivot floor the fit
guarantees no accuracy.

Clocks, resets and modes
------------------------

``clk`` runs at 8.51 ns. ``lite_clk`` comes from the chip's divider at the southwest
corner as ``clk`` divided by two, and every rising edge of it coincides with a rising
edge of ``clk`` at the ports. The two clocks are timed together as one clock and its
generated clock. ``CTRL.ENABLE``, ``CTRL.START``, ``CTRL.PRIO``, ``GRID`` and
``REFINE`` reach the core through two ``clk`` flip-flops in ``tg_regs`` over timed
paths, so a write reaches the core two ``clk`` cycles after the ``lite_clk`` edge that
takes it. The two flip-flops delay a write that ``lite_rst_n`` drops until the reset
request blocks it, so no such write reaches the core. ``CTRL.PRIO`` passes one more
flip-flop, the core's own copy, and reaches the arbiter a cycle later. A core event
that the ``lite_clk`` domain must see is stretched to exactly two ``clk`` cycles, so
exactly one ``lite_clk`` edge samples it. Multi-bit core values (counters and the
homography) are read by the ``lite_clk`` domain over timed paths and need no
handshake.

The ``lite_clk`` tree is balanced to the mean ``clk`` insertion delay within the
0.7 ns skew cap, so that hold and setup between the two clocks are met without
delay cells on every crossing path.

Each reset passes a three-stage synchronizer of its own domain on assertion as well as
on release, so a domain's flip-flops clear and restart only just after one of its own
clock edges. The second stage is a request that the other domain sees one cycle before
the third stage clears the flip-flops. While the request or the clear of
``lite_rst_n`` is asserted, the core takes ``CTRL.ENABLE`` and ``CTRL.START`` as 0,
keeps its copy of ``CTRL.PRIO`` and holds ``s_axis_pix_tready`` and ``corner_ready``
low. While the request or the clear of ``rst_n`` is asserted, the ``lite_clk`` domain
drops core events and reads every core value as 0. No flip-flop of a running domain
therefore samples one that is being cleared, which static timing would not show,
because it does not time a clear pin through to the other domain. In ``test_mode`` the
synchronizers are bypassed and nothing is held. The minimum lengths and the effect of
each reset alone are given in the interface document.

The clock ports may be up to 0.2 ns apart either way (see Integration in the
interface document). The constraints add this port skew to the setup and hold
uncertainty between ``clk`` and ``lite_clk``.

Every flip-flop is a scan flip-flop. Clock gates are ``sg13g2_slgcp_1`` behind
``tg_clock_gate``, with the test enable on ``scan_en``. The eight chains hold one
clock domain each, so no lockup latch is needed, and none ends on a synchronizer's
first stage. The ``shift`` mode runs both clock ports at 25 MHz with ``scan_en`` and
``test_mode`` high.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C), with 5 % derate on cells and
nets, early and late.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Register to register
     - 7.86 ns of undrated delay
     - (8.51 - 0.26) / 1.05
   * - SRAM clock to capture register
     - 1.45 ns for skew, wire and setup
     - 8.51 - 0.26 - 6.48 x 1.05
   * - Pixel and corner inputs, their ready outputs
     - 4.45 ns inside the block
     - 8.51 - 0.26 - 3.8, so the port is registered next to its pin
   * - Module stream outputs and its ready input
     - 3.95 ns inside the block
     - 8.51 - 0.26 - 4.3, registered next to its pin
   * - AXI4-Lite and ``irq``
     - 8.26 ns inside the block
     - 17.02 - 0.26 - 8.5
   * - Hold
     - 50 ps uncertainty at both corners
     - SRAM ``A_DIN`` and ``A_ADDR`` hold is worst at the slow corner (1.05 and
       0.97 ns), so the write path needs about two delay cells a pin or an earlier
       SRAM clock within the skew cap

The port budgets count from the mean clock arrival at the registers. Every
multiplier is pipelined over at least two stages, and no adder wider than 40 bits
shares a stage with other arithmetic.

Floorplan
---------

The outline is derived from the synthesized area. The first full-size synthesis gave
0.809 mm\ :sup:`2` of standard cells (scan flip-flops counted) and the sixteen macros
1.957 mm\ :sup:`2`, a core of about 2,825 x 1,886 um at 52 % and 3:2.

RTL freeze is declared with the RTL of commit 5fae8f3, and the outline is fixed with it
(commit fb6ddab). The frozen RTL synthesizes
to 828,716 um\ :sup:`2` of standard cells, each flip-flop counted at its scan twin's
area, and the sixteen macros take 1,957,461 um\ :sup:`2`. At 52 % starting utilization
the core needs (828,716 + 1,957,461) / 0.52 = 5,358,033 um\ :sup:`2`. At 3:2 that is
2,834.97 um wide, rounded up to the 0.48 um site: 2,835.36 um, and
5,358,033 / 2,835.36 = 1,889.72 um high, rounded up to the 3.78 um row: 1,890.00 um
(500 rows). The core is therefore 2,835.36 x 1,890.00 um, 51.99 % starting utilization,
inside a die of 2,859.36 x 1,920.24 um (a 12.00 um margin in x and 15.12 um in y, whole
sites and rows). The flow's settings give this outline as numbers, so that a later RTL
change no longer moves it; the floorplan stage prints the starting utilization that
results. With the RTL of the later timing change (commit e195056) the standard cells take
887,115 um\ :sup:`2` and the fixed core starts at 53.08 %.

The data flow runs west to east. The loader sits in a strip about 200 um wide along
the west edge, facing the pixel and corner pins at mid-height. The twelve banks stand
west of center in two columns of six rows, 90 um apart. The rows pair off face to
face across a horizontal channel of about 170 um, with the macro mirrored (MX) below
the channel and upright (R0) above it, so that the pins of both rows, which lie on
the bottom edge of the macro, face the channel. The three channels hold the capture
registers, the write-data and address drivers and the hold buffers. Write data enters
them from the west end and read data leaves at the east end.

The crossbar takes a column of about 260 um along the east side of the bank array,
where the channels open. The lanes and their tile copies lie east of it, lane 0 north
of lane 1. The solver, the edge list and the normal-equation macro fill the northeast
corner. The output packer sits at the east edge at mid-height, and the registers and
reset synchronizers at the southwest corner. Each macro has a 12 um halo.

The placer does not find this arrangement by itself: it draws the crossbar and the
loader into the middle channel, and the lanes and the solver into all three. The
channels are therefore closed while the global placer runs. The loader's cells are
then spread over the west strip and the crossbar's over its column, in their own
order, and each bank's own cells over the half channel its pins face. Those cells are
then held in place and the rest are placed again, so that the lanes' logic that talks
to the crossbar gathers at the column and not where the crossbar stood during the first
placement. A net that
reaches banks or bank cells in more than one channel, such as a write-data bit, gets
one buffer for each channel at the channel's end on its driver's side, so that the net
climbs in the strip or the crossbar column rather than over the banks. The gap
between the two bank columns takes no cells: apart from the strip and the crossbar
column it is the only vertical way through the array. The strips north and south of
the bank array take no cells either: they serve as routing, and cells there would need
spare cells of every kind along both strips.

Every legalization, from detailed placement through the timing ECO, keeps one free
site to the right of each cell, and one on both sides of each ``sg13g2_buf_16`` and
clock gate; the spare groups' own cells abut. The free sites give the router room to
reach the Metal1 pins in the densest parts of the crossbar column.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``s_axis_pix_*``, ``corner_*``
     - west, at mid-height
   * - ``m_axis_mod_*``
     - east, at mid-height
   * - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``s_axil_*``, ``irq``
     - south, at the southwest corner
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, east of the AXI4-Lite group

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, so a route
across them uses Metal5 between the grid's Metal5 straps. The SRAM views obstruct
those layers only in pieces, so global routing is given no capacity on Metal2 to
Metal4 over a macro except a rim of one routing cell along its edges.

The floorplan check in scripts/ holds the placed database to these rules in every CI
run: utilization, halos, pin sides, macro orientation, scan flip-flops and clock-gate
test enables, and routing layers.

Measured size by unit
---------------------

The plan budgeted the units at about 28,500 synthesized cells and the block at about
33,000 placed instances. The table below gives the measured size instead, from run R3
(placement of the synthesized netlist of commit 2dfb95a, whose RTL is that of the
noise-floor flat-tile rule), after detailed placement, as ``make unit-size`` prints
it. The clock tree and the later repairs, hold repair among them, are not included. Synthesized areas are Liberty areas at the slow corner. Placed areas are
the cell outlines in the placed database, with every flip-flop already a scan
flip-flop. The sixteen SRAM macros are counted apart. The planned cells of the units are
the budgets listed in the run record *First synthesis count* (section *Where the cells
are*). Outside the units the plan allowed about 1,500 hold delay cells and 1,200 spare
cells, and left the remaining 1,800 or so to the clock tree and timing repair.

.. list-table::
   :header-rows: 1

   * - Unit or cells
     - Planned cells
     - Synthesized cells
     - Synthesized area (um\ :sup:`2`)
     - Placed instances
     - Placed area (um\ :sup:`2`)
   * - Sample lane 0 (``lane[0]``)
     - 5,500
     - 15,407
     - 197,070
     - 15,407
     - 217,683
   * - Sample lane 1 (``lane[1]``)
     - 5,500
     - 15,274
     - 196,492
     - 15,274
     - 217,122
   * - Bank arbiter and crossbar (``u_fetch``)
     - 5,000
     - 5,802
     - 70,746
     - 5,802
     - 77,003
   * - Loader (``u_loader``)
     - 2,000
     - 5,647
     - 103,822
     - 5,647
     - 124,100
   * - Pixel banks, own cells of all twelve (``bank[0]`` to ``bank[11]``)
     - 1,500
     - 1,128
     - 40,367
     - 1,128
     - 52,712
   * - Geometry solver (``u_solver``)
     - 5,000
     - 8,569
     - 125,252
     - 8,569
     - 143,145
   * - Edge finder (``u_edge``)
     - 2,000
     - 4,291
     - 69,398
     - 4,291
     - 80,403
   * - Output packer (``u_outpack``)
     - 1,000
     - 1,854
     - 22,745
     - 1,854
     - 25,333
   * - Registers (``u_regs``)
     - 1,000
     - 986
     - 14,046
     - 986
     - 16,253
   * - Top-level glue and reset synchronizers
     - small
     - 94
     - 951
     - 94
     - 1,051
   * - Units together
     - 28,500
     - 59,052
     - 840,888
     - 59,052
     - 954,804
   * - Spare cells (241 groups)
     - about 1,200
     -
     -
     - 1,687
     - 27,993
   * - Tie cells added at placement
     -
     -
     -
     - 759
     - 5,509
   * - Reset-tree buffers
     -
     -
     -
     - 1,887
     - 30,455
   * - Channel buffers
     -
     -
     -
     - 229
     - 3,324
   * - Repair buffers (fanout, long wires, slew and capacitance)
     -
     -
     -
     - 9,578
     - 108,830
   * - Port buffers
     -
     -
     -
     - 329
     - 2,433
   * - Tap and fill cells
     -
     -
     -
     - 0
     - 0
   * - Other (``scan_en``, ``test_mode`` and ``scan_in`` buffers)
     -
     -
     -
     - 10
     - 118
   * - Hold delay cells
     - about 1,500
     -
     -
     - not in run R3
     -
   * - Clock tree and the repairs after it
     - about 1,800
     -
     -
     - not in run R3
     -
   * - Outside the units together
     - about 4,500
     -
     -
     - 14,479
     - 178,660
   * - Standard cells
     - about 33,000
     - 59,052
     - 840,888
     - 73,531
     - 1,133,465
   * - SRAM macros
     - 16
     - 16
     -
     - 16
     - 1,957,461
   * - Instances with the macros
     -
     - 59,068
     -
     - 73,547
     -

At placement the block therefore holds 73,531 standard cells and 16 macros, more than
twice the planned count. The units synthesize to about twice their budget, and the two
lanes alone take 30,681 cells against 11,000 planned; the loader, which judges flat
tiles against the noise floor and writes their records, takes 5,647 against 2,000.
The units' area grows far less than their count, because the delay-oriented mapping
builds the logic from small two-input gates and inverters (14.2 um\ :sup:`2` a cell
on average), so the units' placed area of 0.955 mm\ :sup:`2`, scan flip-flops
included, is 29 % above the plan's 0.74 mm\ :sup:`2` of cells. Outside the units the
placement adds 14,479 cells where the plan allowed about 4,500 for hold cells, spare
cells, the clock tree and repair. Most of them are repair buffers that build the
fanout trees (5,713) and drive long wires (3,688), because synthesis leaves the
buffering to placement (the netlist holds 79 buffers). The reset tree adds 1,887
buffers, the spare groups 1,687 cells, and the tie cells 759, of which 758 drive only
the SRAM pins that the wrappers tie, about four pins each.

The scan replacement of the 7,690 flip-flops adds no instance but 113,095 um\ :sup:`2`
to the units, nearly all of the 113,917 um\ :sup:`2` between their synthesized and
placed areas. The clock tree and the repairs after it raise the placed count and area
further. In run F1 they added 13 % to the cell area (run record *Anchored placement*).

Power and clock distribution
----------------------------

Standard cells take Metal1 rails. The grid uses Metal5 straps, which also cross the
SRAM supply pins on Metal4, and TopMetal1 straps, with the block's supply pins on
TopMetal1. TopMetal2 belongs to the chip. At least half of the Metal5 tracks over
each macro stay free for signals. Static IR drop must stay within 3 % per rail,
fed at the points where the chip's TopMetal2 straps cross the block's TopMetal1
straps. The chip's straps are taken to run east-west every 150 um for each rail,
with VSS half a pitch above VDD, until the chip's integration sets their pitch; a
rail is fed only where one of them crosses a TopMetal1 strap of the same net.

The clock enters at the southwest corner. It must reach the sixteen macro clock
pins and the far lanes with an insertion delay of at most 3.0 ns and a skew of at
most 0.7 ns at the slow corner, measured without the on-chip variation derate.

The tree has three parts, all built by the clock-tree stage:

- A trunk of ``sg13g2_buf_16`` from the pin north through the loader strip and east
  along the middle bank channel to the middle of the core, one buffer at most every
  1,000 um. On Metal2 to Metal5 a buffer's own delay outweighs that of a few hundred
  um of wire, so few, widely spaced buffers give the shortest insertion delay.
- An H-tree of six levels from the middle of the core, each level splitting its
  region along the longer side, to one tap in each of 64 regions of about 354 x
  236 um. Every point that falls on a macro or the routing gap moves to the nearest
  free spot. A branch point whose two branches run north and south stands in the
  nearest column free of macros, because the macros close Metal2 to Metal4 and
  Metal5 runs east-west, so a wire cannot cross a bank row northward. Trunk and
  H-tree nets get double width and spacing in the global and detailed route; the
  nets from a tap's gate buffers to its region's clock gates keep the default rule.
- Below each tap, the tree builder's own tree. Each clock gate is copied once for
  every region that holds registers behind it, with the same enable inputs. The
  copy sits among those registers and is clocked from a buffer of its own beside
  that region's tap, at most eight gates a buffer, so that no gated branch crosses
  the die and the gated registers lie no deeper than the others.

Delay buffers then balance the branches: going down the tree, a net whose every
sink arrives at least 0.1 ns before the latest sink of the clock gets buffers after
its driver, and sinks that share a net with later branches get a buffer of their
own. ``lite_clk`` gets its own tree and then buffers at its pin until its mean
arrival lies within half a buffer of the ``clk`` mean, so that paths between the two
clocks need no delay cells of their own. The macros' clock pins are aimed 0.1 ns
before the registers, so that no macro is clocked after the registers that feed it;
that eases hold at their input pins.

Each reset net that drives more than 64 clear pins gets a planned buffer tree at
placement, in place of the fanout repair's chains: the clear pins are halved at the
middle of their box until each part holds at most seven (one place in each leaf is
left for the spare flip-flop nearby), each part gets a buffer at its centre, and the
buffers are grouped the same way up to a root buffer beside the synchronizer. The
tree adds no register, so the reset latencies are as given under Clocks, resets and
modes.

Revision B hooks
----------------

Revision B is a metal-only respin with two changes, each under 30 gates, made from
spare cells on the routed revision A database without adding or moving any instance.
Conflicts then alternate priority through a toggle flip-flop that flips on each
conflict, and a sticky ``STATUS.OUTSIDE`` bit records any module center outside the
stored region. Revision A therefore provides these hooks:

* ``CTRL.PRIO`` reaches the arbiter as one live net.
* The net ``conflict`` in ``tg_fetch`` is high exactly in the cycles with a conflict,
  not on window waits or back-pressure, and is kept through synthesis.
* The net ``outside`` in each ``tg_lane`` is computed at stage 9 from the unclamped
  center and qualified by grid-walk valid, so refinement samples never raise it.
  In revision A it forces the module bit to 0, so the net is live.
* ``STATUS.OUTSIDE`` is reserved beside the other write-one-to-clear bits and reads 0.
* Spare cells near 2 % of the cell area, with each kind (NAND2, NOR2, inverter, mux,
  scan flip-flop and tie) within 80 um of every instance, and spare scan flip-flops
  on ``clk`` leaves near the arbiter, the lanes and the registers, stitched into the
  chains. A group holds one cell of each kind (the tie as one tie-low and one tie-high
  cell) within 4.6 um of its flip-flop, 116.1 um\ :sup:`2` in all. The groups stand
  where a cover of the placed cells puts them, never under a placement blockage, and
  every later stage that legalizes cells holds them in place and pulls any cell that ends
  beyond their reach back toward the nearest group.

Revision B
----------

Revision B makes the two changes of the hooks above and nothing else. What you see of
them at the ports and registers is given under Revision B in the *Trammel-GFS
interface* document. The RTL of revision A stays frozen in rtl/, so that the build
still gives revision A exactly. Revision B's RTL, testbench and model changes are
patches in eco/, and ``make eco-sources`` applies them to a copy in the build folder.
``make bench-b`` runs revision B's testbench there, and ``make synth-b`` synthesizes
its RTL.

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - RTL
     - Spare cells
   * - Priority toggle
     - ``tg_fetch`` gains the flip-flop ``prio_toggle``, reset to 0 by the core
       reset, which inverts in every cycle with ``conflict`` high. The arbiter ranks
       the lanes from ``prio`` XOR ``prio_toggle`` instead of from ``prio``.
     - 1 scan flip-flop and 8 gates
   * - ``STATUS.OUTSIDE``
     - ``tg_lane`` brings its kept ``outside`` net out as a port, and the top level
       passes the OR of both lanes to ``tg_regs`` as core event 5. Event 5 is then
       stretched and sampled like the other core events, and ``STATUS`` reads all of
       bits 6 to 1.
     - 2 scan flip-flops (``event_delayed[5]`` and ``event_stretched[5]``) and
       12 gates

The gate counts come from the logic of each change written over the nets that
revision A's netlist already has and mapped by Yosys and ABC onto NAND2, NOR2 and
inverters alone (``make gates-b``). A MUX2 spare can stand in for some of them: the
toggle needs only one inverter and two MUX2 cells that way. The layout uses more spare
cells than the logic needs, 11 for the toggle and 20 for ``STATUS.OUTSIDE``, because
inverters carry the conflict and the stretched event across the block and the toggle
takes its own copy of the conflict (run record *Revision B timing*). A full resynthesis of the
patched RTL is no measure of a change, because ABC then restructures whole units. It
gave 56,250 cells against revision A's 56,488, with ``tg_fetch`` at one flip-flop and
28 other cells more, ``tg_regs`` at two flip-flops and 36 more, and the two lanes,
whose logic did not change, at 155 and 220 fewer (run record *Revision B bench*).

The sticky bit itself needs no new flip-flop. In revision A's synthesized netlist the
register ``status[5]`` of ``tg_regs`` survives, because its next state holds its own
value and takes the write-one-to-clear, and its term of ``irq`` is there as well (run
record *Revision B bench*).
Revision B only adds the event to its next state and its bit to the read path of
``STATUS``. This matters because every spare flip-flop sits on a ``clk`` leaf and
takes the core reset, so revision B can add no flip-flop in the ``lite_clk`` domain.
The two event flip-flops are in the core domain like the other event stretchers.

The OR of the two ``outside`` nets is best placed by the lanes, so that one net
crosses to the spare flip-flops next to the registers at the southwest corner. That
path starts at the stage 8 registers and has a whole ``clk`` cycle, and it has not
been timed yet.

Lane rate under alternating priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B keeps the row interleave and the four-row window of revision A, because a
metal-only change can alter neither. On the workload geometry the walk has no
conflict under either rule, and revision B's bench run ``workload`` measures a lane
rate of 1.0000 (512 modules of each lane in 512 cycles, run record *Revision B
bench*), the same as revision A.

The walk order sweep run with alternating priority alone puts 5,577 of its 20,372
geometries below 0.75 (27.4 %), against 6,541 under either rule for the limits of the
interleave above (run record *Revision B bench*). Its worst case is 0.530, a 14 x 14
grid at 8.8 px and 25.25 degrees.

.. list-table::
   :header-rows: 1

   * - Grid
     - Share of its swept geometries
     - Worst lane rate
     - Where
   * - 10 x 10
     - 66 %
     - 0.549
     - pitch 11 to 18 px
   * - 12 x 12
     - 37 %
     - 0.567
     - pitch 9.25 to 15 px
   * - 14 x 14
     - 30 %
     - 0.530
     - pitch 8.5 to 13 px
   * - 16 x 16
     - 13 %
     - 0.598
     - 8 to 8.9 px at 19 to 31 degrees, 8.5 to 8.65 px at 17 degrees, 8.6 to 9.5 px
       at 11 to 14 degrees
   * - 18 x 18
     - 0.2 %
     - 0.740
     - 7.5 px at 20 degrees, 8 px at 18 degrees
   * - 22 x 22
     - 0.5 %
     - 0.733
     - 8 px at 1 degree

The shares and worst rates of this table are estimates from the sweep model, whose
window lets row r + 4 issue one cycle later than the RTL does. On six of the bench
cases its lane rates also differ by up to 0.025 either way from those of the
cycle-exact model that the testbench checks. Grids of 20 modules and of 24 or more
pass everywhere in the sweep. Walks without any conflict run at the rates given under
Limits of the interleave.

Verification of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model gains a cycle model of the lanes' issue, the arbiter and the
reorder window (model/arbiter.py in the patched model), with the priority rule as an
option: ``fixed`` for revision A and ``alternating`` for revision B. It replays the
timing samples of every refinement round and the grid walk with the lanes'
bank requests, so it follows the toggle through a whole job. Under the fixed rule it
gives the ``CONFLICTS`` and ``WALK_CYCLES`` that revision A's testbench reads on the
prio case (23 and 223 with ``PRIO`` 1). ``make cases-b`` writes, for every case and
for each lane that may win its first conflict, the walk's ``CONFLICTS`` and
``WALK_CYCLES``, the parity of all the job's conflicts, and the lanes with outside
centers.

Revision B's testbench follows the toggle from each core reset and compares
``CONFLICTS`` and ``WALK_CYCLES`` of every walk with the model, as long as
``CTRL.PRIO`` stays put during the job and the module stream holds no beat. It keeps
the twelve runs of revision A, which now also check ``STATUS.OUTSIDE`` after every
job, and adds to four of them:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision B checks
   * - ``prio``
     - The toggle over four jobs, across a ``lite_rst_n`` and a ``rst_n`` between
       jobs.
   * - ``edges``
     - Set, hold and clear of ``STATUS.OUTSIDE`` from each lane alone, its ``irq``,
       its hold over a job without outside centers, and a clear one ``lite_clk``
       cycle before, in and after the cycle of its last set, timed from the first
       beat with the model's cycle count.
   * - ``reset_core``
     - ``rst_n`` in a walk after ``STATUS.OUTSIDE`` was set, and the toggle after it.
   * - ``reset_lite``
     - ``lite_rst_n`` in walks before and after their outside centers, with the
       toggle running on.

Verification
------------

The Python reference model in model/ is bit-exact with the RTL for the bank image,
the tile minimum and maximum, the lane's center, sample and bit, the edge finder and
the solver. It draws synthetic test regions (symbols of known module bits through a
homography, with blur and noise) and writes the vectors in tests/cases/ that the
testbench reads.

The top-level testbench in tb/ checks module bits, the fitted homography, the edge
count, the status bits and every register against those vectors, through the ports
alone. Its runs are listed in the run table of the README. One run, ``workload``,
walks the workload geometry, prints ``FIGURE lane_rate`` and gives the activity for
power.
