Trammel-GFS interface
=====================

Trammel-GFS takes a located symbol's four corners and its 256 x 192 pixel region of
interest, fits a homography from the corners, refines it on the timing-pattern edges
and sends one bit per module to the decoder. This document gives everything that is
seen at the ports and registers. The block is level ``trammel_gfs``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 117.5 MHz (8.51 ns).
   * - ``lite_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two (17.02 ns). Every rising edge of
       ``lite_clk`` coincides with a rising edge of ``clk`` at the ports, within the
       port skew given under Integration. The two clocks are timed together, and no
       crossing between them uses a synchronizer.
   * - ``rst_n``
     - in
     - Core reset, active low. Synchronized to ``clk`` on assertion and on release,
       see Resets.
   * - ``lite_rst_n``
     - in
     - AXI4-Lite domain reset, active low. Synchronized to ``lite_clk`` on assertion
       and on release, see Resets.

Pixel stream
------------

The pixel port is an AXI4-Stream slave on ``clk``. It is placed on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_pix_tdata[63:0]``
     - in
     - Eight pixels of one row, pixel 0 in bits 7:0.
   * - ``s_axis_pix_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_pix_tready``
     - out
     - Beat accepted at a rising edge of ``clk`` with ``tvalid`` high.
   * - ``s_axis_pix_tlast``
     - in
     - Last beat of the region (beat 6143).

A region is 6,144 beats, sent row by row. Beat ``b`` holds pixels
``x = 8 (b mod 32)`` to ``x + 7`` of row ``y = b / 32``, with pixel ``x + p`` in
bits ``8p + 7`` to ``8p``. The stream has no start marker, so ``tlast`` frames the
regions. A region is taken only when ``tlast`` is high on beat 6143 and on no earlier
beat. The loader then writes its last tile records, and the region is complete at the
23rd ``clk`` edge after the edge that takes beat 6143.

.. list-table::
   :header-rows: 1

   * - Stream
     - Outcome
   * - ``tlast`` on beat 6143 alone
     - The region is complete.
   * - ``tlast`` on an earlier beat
     - The beats up to and including that beat are dropped, ``STATUS.LAST`` is set
       in the next cycle, and the next beat is beat 0 of a new region.
   * - ``tlast`` low on beat 6143
     - That beat and every later one up to and including the next beat with
       ``tlast`` are dropped, ``STATUS.LAST`` is set in the cycle after beat 6143,
       and the beat after the ``tlast`` is beat 0 of a new region.

Dropped beats are accepted with ``tready`` high, and a corner word already taken is
kept for the next region. A stream that was cut off, for example by a core reset in
mid-region, therefore falls back into step at its next ``tlast``.

Corner port
-----------

The corner port is a valid/ready slave on ``clk``, placed on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``corner_data[143:0]``
     - in
     - Corner word.
   * - ``corner_valid``
     - in
     - Word valid.
   * - ``corner_ready``
     - out
     - Word accepted at a rising edge of ``clk`` with ``corner_valid`` high.

The corner word holds the top-left, top-right, bottom-right and bottom-left corners
of the symbol in that order from bit 0, each as x then y. Every coordinate is an
18-bit two's complement number in pixels with 8 fractional bits. Pixel ``(px, py)``
has its center at the point ``(px, py)``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - top-left x
   * - 35:18
     - top-left y
   * - 53:36
     - top-right x
   * - 71:54
     - top-right y
   * - 89:72
     - bottom-right x
   * - 107:90
     - bottom-right y
   * - 125:108
     - bottom-left x
   * - 143:126
     - bottom-left y

The corners must form a strictly convex quadrilateral, in clockwise order on the
image with y pointing down. The grid corners map to them as follows: top-left to grid
point (0, 0), top-right to (cols, 0), bottom-right to (cols, rows) and bottom-left to
(0, rows), with grid coordinates in modules.

Module stream
-------------

The module port is an AXI4-Stream master on ``clk``, placed on the east edge. Every
output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_mod_tdata[31:0]``
     - out
     - Module bits of one grid row. Bit ``i`` is column ``i``. Bits at and above
       ``GRID.COLS`` are 0.
   * - ``m_axis_mod_tvalid``
     - out
     - Beat valid. Once high, it stays high with ``tdata``, ``tlast`` and ``tuser``
       unchanged until the beat is accepted.
   * - ``m_axis_mod_tready``
     - in
     - Back-pressure from the decoder.
   * - ``m_axis_mod_tlast``
     - out
     - Last beat of the grid (row ``GRID.ROWS - 1``).
   * - ``m_axis_mod_tuser``
     - out
     - First beat of a grid row. Because a row of up to 32 modules fits one beat, it
       is high on every beat.

A module bit is 1 for a dark module. A job sends ``GRID.ROWS`` beats, row 0 first.
A module whose center lies outside the stored region reads as 0.

AXI4-Lite
---------

The register port is an AXI4-Lite slave on ``lite_clk`` with 32-bit data and a 12-bit
byte address: ``s_axil_awaddr[11:0]``, ``s_axil_awprot[2:0]``, ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_araddr[11:0]``, ``s_axil_arprot[2:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``
and ``s_axil_rready``. It sits on the south edge at the southwest corner, with
``irq``, the clocks and the resets.

The slave takes one write and one read at a time. The write address and write data
may arrive in either order or together. Responses are always OKAY. The protection
inputs and address bits 1:0 are ignored. A byte of a register is written only when
its strobe is set. Reads of unmapped addresses return 0, and writes to them are
ignored.

``irq`` is a level output on ``lite_clk``, driven by a flip-flop. It is high while
any bit of ``STATUS[6:1]`` is set together with the same bit of ``IRQ_EN``, and it
follows ``STATUS[6:1]`` and ``IRQ_EN`` one ``lite_clk`` cycle later.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Opens every clock gate and disables every SRAM.
   * - ``test_mode``
     - in
     - Test mode. Bypasses both reset synchronizers, so that ``rst_n`` and
       ``lite_rst_n`` reach the flip-flops directly.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs.

There are eight chains, each in one clock domain. In the ``shift`` mode both clock
ports run at 25 MHz. ``scan_en`` and ``test_mode`` must be low in functional
operation.

Registers
---------

Offsets are byte addresses. Reset values apply after ``lite_rst_n``, except where the
register shows core state. Bits that no table lists read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5447_0001
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Control, see below.
   * - 0x008
     - ``STATUS``
     - RO and W1C
     - 0
     - Status, see below.
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - Bits 6:1 enable the matching ``STATUS`` bits onto ``irq``. Bit 0 reads 0.
   * - 0x010
     - ``GRID``
     - RW
     - 0x0000_2020
     - ``COLS`` in bits 5:0, ``ROWS`` in bits 13:8. A field written with a value
       outside 8 to 32 keeps its old value.
   * - 0x014
     - ``REFINE``
     - RW
     - 2
     - Refinement rounds in bits 1:0.
   * - 0x018
     - ``EDGES``
     - RO
     - 0
     - Edges found in the last refinement round, bits 8:0. A job without a
       refinement round leaves it unchanged.
   * - 0x01C
     - ``JOBS``
     - RO
     - 0 (core)
     - Jobs ended since the core reset, those ended by ``STATUS.CORNERS``
       included, bits 15:0, wrapping.
   * - 0x020
     - ``CONFLICTS``
     - RO
     - 0 (core)
     - Cycles with a bank conflict in the last grid walk, bits 15:0, saturating.
   * - 0x024
     - ``WALK_CYCLES``
     - RO
     - 0 (core)
     - Cycles from the first to the last grid index issued in the last grid walk,
       both included, bits 15:0, saturating. A walk whose span passes 65,535
       cycles reads 65,535.
   * - 0x040 to 0x05C
     - ``H0`` to ``H7``
     - RO
     - 0 (core)
     - Fitted homography of the last job, one parameter a register, see below. A
       job that ends with ``STATUS.CORNERS`` leaves them unchanged.

While a job runs, ``H0`` to ``H7``, ``EDGES``, ``CONFLICTS`` and ``WALK_CYCLES`` may
show its rounds and its walk in progress. From ``STATUS.DONE`` on they hold its
results.

``CTRL`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``ENABLE``
     - While set, the block takes regions and corners and runs jobs.
   * - 1
     - ``PRIO``
     - Lane that wins a bank conflict. The arbiter reads it in every cycle.
   * - 2
     - ``START``
     - Write 1 to let the corner port take the corner word of one job. Reads 1 from
       the write until the corner word has been taken. Writing 0, or 1 while the bit
       reads 1, has no effect. From the request of ``rst_n`` to its release, ``START``
       reads 0 and a write of 1 to it has no effect.

``STATUS`` fields. The W1C bits are set by the core and cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Description
   * - 0
     - ``BUSY``
     - RO
     - A job is running.
   * - 1
     - ``DONE``
     - W1C
     - A job has ended.
   * - 2
     - ``CORNERS``
     - W1C
     - The corners were not a strictly convex quadrilateral in the stated order, or
       the corner fit had a pivot below the floor. The job ended without a walk and
       sent no beat.
   * - 3
     - ``PIVOT``
     - W1C
     - A refinement round had a pivot below the floor and kept the previous
       homography.
   * - 4
     - ``EDGES``
     - W1C
     - A refinement round found fewer than four edges. The round was still solved,
       because the corner equations keep the system at full rank.
   * - 5
     - ``OUTSIDE``
     - W1C
     - Reserved. Reads 0 in revision A.
   * - 6
     - ``LAST``
     - W1C
     - ``s_axis_pix_tlast`` was not high on beat 6143 alone, and beats were dropped.

Homography format
~~~~~~~~~~~~~~~~~

``H0`` to ``H7`` hold the parameters ``a`` to ``h`` of

.. math::

   x' = \frac{a u' + b v' + c}{g u' + h v' + 1}, \qquad
   y' = \frac{d u' + e v' + f}{g u' + h v' + 1}

in normalized coordinates ``u' = u / 32``, ``v' = v / 32``, ``x' = x / 256`` and
``y' = y / 256``, with ``(u, v)`` in modules and ``(x, y)`` in pixels. Each parameter
is a 32-bit two's complement number with 28 fractional bits.

Job sequence
------------

1. Software sets ``IRQ_EN`` and ``CTRL.ENABLE``.
2. While ``ENABLE`` is set and no job runs, ``s_axis_pix_tready`` is high until it
   takes beat 6143 of a region with ``tlast``, and then low until the job that uses
   that region has ended.
3. For each job, software writes ``GRID`` and ``REFINE`` and then writes 1 to
   ``CTRL.START``. It may do so before, during or after the region's pixels.
4. While ``ENABLE`` and ``START`` are set and no job runs, ``corner_ready`` is high
   until one corner word has been taken. In the cycle that takes the word, the core
   copies ``GRID`` and ``REFINE``, and the job uses only these copies. ``START`` then
   reads 0.
5. The job starts in the cycle after both the region and the corner word are
   complete, and ``STATUS.BUSY`` rises.
6. The corners are checked and the homography is fitted from them. A corner set that
   fails ends the job with ``STATUS.CORNERS`` and ``STATUS.DONE`` and no beat.
7. Each refinement round samples the top timing row and the right timing column at
   four points a module, finds the edges and solves the normal equations of the
   corners and the edges.
8. The lanes walk every module center, and the module stream sends one beat per grid
   row.
9. When the last beat has been accepted, ``STATUS.DONE`` is set, ``JOBS`` counts up,
   ``BUSY`` falls and the pixel port takes the next region.

The next region can therefore load while software answers ``irq``. A job never starts
on settings that software has not confirmed with ``START``.

The symbol is expected in this orientation: the left column and bottom row are dark,
the top row alternates starting with a dark module at column 0, and the right column
alternates ending with a dark module at the bottom.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes read one bank at the same address in one cycle
     - The bank is read once and both lanes take the word. This is no conflict.
   * - Both lanes read one bank at different addresses in one cycle
     - Conflict. The lane named by ``CTRL.PRIO`` gets all its banks, and the other
       lane holds and asks again in the next cycle. ``CONFLICTS`` counts the cycle.
       Module bits do not depend on the outcome.
   * - AXI4-Lite write and read of one register accepted in the same cycle
     - The read returns the value from before the write.
   * - ``CTRL.ENABLE`` cleared while a job runs
     - The running job completes. No new region or corner word is taken.
   * - ``CTRL.ENABLE`` cleared while a region loads and no job runs
     - ``s_axis_pix_tready`` falls, and the region goes on from its next beat when
       ``ENABLE`` is set again.
   * - ``CTRL.PRIO`` written while a job runs
     - The arbiter decides with the new value from the fourth ``clk`` edge after the
       ``lite_clk`` edge that takes the write. Module bits are unchanged.
   * - ``GRID`` or ``REFINE`` written while a job runs, or after ``START``
     - Used by the first job whose corner word is taken at or after the third
       ``clk`` edge after the ``lite_clk`` edge that takes the write.
   * - ``CTRL.START`` written while a job runs
     - The corner port takes the next job's word once the running job has ended.
   * - ``CTRL.ENABLE`` cleared while ``START`` reads 1
     - No corner word is taken, and ``START`` stays set until one is.
   * - Corner word before, during or after the pixels
     - The order is free. The port takes one word for each ``START``, and holds
       ``corner_ready`` low after it until the job has ended.
   * - A new region offered while a job runs
     - ``s_axis_pix_tready`` stays low until the job has ended.
   * - ``m_axis_mod_tready`` held low during a walk
     - The beat stays on the port unchanged. The lanes run at most four grid rows
       ahead of the beat on the port and then wait. No module is lost.
   * - A read of a ``STATUS`` bit in the ``lite_clk`` cycle in which the core sets it
     - The read returns the value before the set. The next read returns 1.
   * - A write of 1 to a ``STATUS`` bit in the cycle in which the core sets it
     - The set wins and the bit stays 1.

Resets
------

Each reset can be applied alone or with the other one, at any time relative to
either clock. Each is synchronized to its own clock on assertion as well as on
release. Its first synchronizer stage samples the port, the second raises a
request one cycle later, and the third clears the domain's flip-flops one cycle
after that. While the request or the clear of one domain is asserted, the other
domain holds or blocks every value it takes from it, so a flip-flop that keeps
running never samples one that is being cleared.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - Aborts the running job and resets the loader, lanes, arbiter, solver and
       module stream. Pixel banks keep their contents, which the next job
       overwrites. A region that no job has used, complete or partly loaded, is
       dropped, and the loader counts the next beat as beat 0, so a stream cut off in
       mid-region is dropped up to its next ``tlast`` (see Pixel stream). A corner
       word already taken and a pending ``CTRL.START`` are dropped.
       ``m_axis_mod_tvalid`` falls, so a grid can end without ``tlast``, and the
       decoder must be reset with the core. Registers of the AXI4-Lite domain keep
       their values, and no ``STATUS`` bit is set by the reset. ``EDGES``, ``JOBS``,
       ``CONFLICTS``, ``WALK_CYCLES``, ``H0`` to ``H7`` and ``STATUS.BUSY`` read 0
       from the first ``lite_clk`` edge that sees the request.
   * - ``lite_rst_n`` alone
     - 4 ``lite_clk`` cycles
     - Returns every AXI4-Lite register to its reset value and drops a transfer in
       progress. From the request on, the core takes ``CTRL.ENABLE`` and
       ``CTRL.START`` as 0 and keeps the last value of ``CTRL.PRIO``, and
       ``s_axis_pix_tready`` and ``corner_ready`` are low, so a running job
       completes but no new region or corner word is taken. A corner word or part of
       a region taken up to the request's edge stays in the core and is used once
       ``ENABLE`` is set again, with the ``GRID`` and ``REFINE`` copied with the word.
       No register shows it, so apply ``rst_n`` as well before you start the job
       sequence afresh. A status event that the core raises during the reset is
       lost.

From just after the third edge of the domain's clock that samples the reset low
until its synchronizer has released it, the ports behind it take no transfer:
``s_axis_pix_tready`` and ``corner_ready`` stay low for ``rst_n``, and
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` for ``lite_rst_n``. A
transfer taken at one of the first three edges is dropped by the reset. The first
transfer after the reset can be taken in the cycle after the ready output rises. The
minimum length covers the three synchronizer stages and one cycle with the clear
asserted.

Nothing written at one of the first three ``lite_clk`` edges that sample
``lite_rst_n`` low reaches the core. Such a write admits no corner word or beat, and
the core takes none of its ``PRIO``, ``GRID`` or ``REFINE`` values. After the
request's edge (the second ``lite_clk`` edge that samples the reset low), neither the
pixel port nor the corner port takes a transfer until ``ENABLE`` (and ``START`` for
the corner port) have been written again after the release.

A core event that has been stretched to two ``clk`` cycles for the AXI4-Lite domain
is lost if the request or the clear of ``rst_n`` is asserted at the ``lite_clk`` edge
that would sample it, and ``lite_rst_n`` clears it with ``STATUS``.

The resets must be applied with the clocks running. In ``test_mode`` each port
drives its domain's clear directly and no value is held, so scan controls every
flip-flop.

Revision B
----------

Revision B has the ports, registers and job sequence of revision A, with two
changes: bank conflicts alternate between the lanes, and ``STATUS.OUTSIDE`` records
module centers outside the stored region. Everything above holds for both revisions
except where this section says otherwise. Module bits and the fitted homography are
the same in both revisions. ``CONFLICTS``, ``WALK_CYCLES`` and the length of a job can
differ, because the conflicts fall differently.

Alternating priority
~~~~~~~~~~~~~~~~~~~~

A one-bit priority toggle ``T`` in the core domain decides conflicts together with
``CTRL.PRIO``. In a conflict cycle, lane ``CTRL.PRIO`` XOR ``T`` gets all its banks
and the other lane holds and asks again in the next cycle, as in revision A. ``T``
inverts at the end of every conflict cycle, so consecutive conflicts go to the two
lanes in turn. Conflicts of the refinement rounds invert ``T`` as well, although
``CONFLICTS`` counts only those of the grid walk. ``T`` is not cleared between jobs,
so the lane that wins the first conflict of a walk depends on every conflict since
the last core reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Toggle ``T``
   * - ``rst_n`` (alone or with ``lite_rst_n``)
     - Cleared to 0 with the other core flip-flops. The first conflict after it goes
       to lane ``CTRL.PRIO``.
   * - ``lite_rst_n`` alone
     - Kept, and it goes on inverting on conflicts during the reset. ``CTRL.PRIO``
       returns to 0 once the core has seen the release, so from then on a conflict
       goes to lane ``T``.
   * - Conflict cycle
     - Inverted at the end of the cycle.
   * - Any other cycle, including window waits and back-pressure
     - Kept.

``CTRL.PRIO`` therefore selects which lane wins the first conflict after a core
reset. Writing it while a job runs swaps the winner of every later conflict from the
fourth ``clk`` edge after the ``lite_clk`` edge that takes the write.

STATUS.OUTSIDE
~~~~~~~~~~~~~~

``STATUS.OUTSIDE`` (bit 5, W1C) is set when a lane computes a grid-walk module center
with x < 0, x >= 256, y < 0 or y >= 192 pixels, the same test that makes the
module read 0. Samples of the refinement rounds never set it. A lane flags such a
center in stage 9 of its pipeline, 8 cycles after the grid index is registered in
stage 0 when the lane is not held, so the bit is set before the module's beat leaves.
It stays set until software writes 1 to it. ``IRQ_EN`` bit 5 enables it onto ``irq``. In
revision A nothing sets it and it reads 0.

The flag crosses to the ``lite_clk`` domain like the other core events. The flags of
both lanes are combined, stretched in the core to two ``clk`` cycles, and sampled by
exactly one ``lite_clk`` edge into the sticky bit, which lives in the ``lite_clk``
domain. The bit is set at the ``lite_clk`` edge that comes one or two ``clk`` cycles
after the end of the cycle in which the lane flags the center.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of 1 to ``STATUS.OUTSIDE`` in the ``lite_clk`` cycle in which a center
       sets it
     - The set wins and the bit stays 1.
   * - Write of 1 one ``lite_clk`` cycle before that set
     - The bit is cleared and then set again.
   * - Write of 0, or of 1 to other ``STATUS`` bits
     - The bit is kept.
   * - ``lite_rst_n``
     - Clears the bit with the other ``STATUS`` bits. A center flagged after the
       release sets it again.
   * - ``rst_n`` alone
     - The bit is kept. A flag that is being stretched when either reset asserts is
       lost, as for every core event, and no flag reaches the bit while the core is
       held in reset.

Integration
-----------

The chip's divider drives ``clk`` and ``lite_clk`` to their ports with rising edges
that coincide within 0.2 ns either way (port skew). The block's sign-off timing adds
this skew to the uncertainty of every path between the two clocks, for setup and for
hold.
