Design review
=============

The findings below come from three readings against the requirements: of the plan
before design work (R1 to R11), of the plan after the trial netlist (S1 to S4), and
of the reset trees that replaced the repair's buffering of the reset nets during
closure (C1 and C2). Each gives a failing case, the fix that is now in the specification, and the
test or run that covers it. "Bench run" names a run of the top-level testbench by its ``+test``
argument. The last column gives the stage of the project by which the cover must
exist: the trial netlist (placed full-size design) or the first full pass (routed
design with sign-off in every mode).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the lanes on neighbouring columns, a grid turned 26.6 degrees at 8.94 px
       pitch sends both lanes to one bank at two addresses in every cycle, and each
       lane falls to 0.5 modules a cycle. Upright grids at 16 px whose fetches all
       straddle a word boundary fail under any walk order.
     - high
     - A cycle model sweeps pitch, rotation and sub-pixel phase for each candidate
       walk order and lane lead before the lane RTL is fixed. The order with the
       best worst case is used, and the geometries that stay below 0.75 are listed
       as a limit of the interleave in the specification.
     - Walk-order sweep record in runs/, and ``FIGURE lane_rate`` of bench run
       ``workload`` (trial netlist).
   * - R2
     - Alternating priority (revision B) keeps both lanes in one row where fixed
       priority lets one lane run ahead, so on a 12 x 12 grid at 12 px turned 90
       degrees each lane falls to 0.54.
     - high
     - The sweep runs every candidate order under both priority rules, and the
       order is chosen on the worse of the two. Revision B's sign-off runs the same
       workload against the same 0.75 goal.
     - Walk-order sweep under both rules (trial netlist). Revision B workload run
       (revision B): ``FIGURE lane_rate`` 1.000 in revision B's sign-off of run T8
       (record *Revision B timing*).
   * - R3
     - With glare over one timing pattern all edges lie on one line, the elimination
       meets a zero pivot and the walk uses a meaningless homography with no status.
       Fewer than four edges and a non-convex corner set fail the same way.
     - high
     - Non-convex or misordered corners are rejected. The four corner equations
       join every round, so the system keeps full rank. A round whose pivot falls
       below the floor keeps the previous homography. Each case sets its own
       ``STATUS`` bit.
     - Bench run ``degenerate`` (trial netlist).
   * - R4
     - The unit estimates added up to 33,800 synthesized cells with two lanes,
       about 39,800 placed, and the sizing rule would then have picked one lane.
     - high
     - Units re-budgeted to about 28,500 synthesized cells, with hold cells, spare
       cells, the clock tree and repair counted up to about 33,000 placed.
     - First synthesis and placed counts in runs/ (trial netlist).
   * - R5
     - Three lanes need 17 macros, a crossbar of 12 slots and a priority toggle
       among three, and an aligned 14 x 14 grid at 12 px caps three lanes at 0.67.
     - medium
     - Only two lanes meet the macro count, the eight fetch slots and the
       revision B rule. If the count points elsewhere, ``LANES`` stays 2 and the
       specification corrects the planned size.
     - First synthesis record in runs/ (trial netlist).
   * - R6
     - The lane stall is also high on window waits and back-pressure, and the fetch
       clamp flag is also raised by refinement samples and by centers between 254
       and 256, so neither can feed the revision B changes.
     - medium
     - A kept ``conflict`` net, high only in conflict cycles, and a kept ``outside``
       net per lane from the unclamped center, qualified by grid-walk valid. An
       outside center reads 0 in revision A.
     - Bench run ``edges`` (outside centers read 0, refinement samples at the edge
       still give edges) (trial netlist). The ECO's equivalence proof and the
       revision B bench (revision B): both pass in revision B's sign-off of run T8
       (record *Revision B timing*).
   * - R7
     - A center at (255.5, 100.5) fetches x = 256, a word of the next row group,
       and one at (100.5, 191.5) fetches address 516, which wraps to 4.
     - medium
     - The fetch base is clamped to 0 to 254 in x and 0 to 190 in y with the
       fraction forced to the edge. The clamp is separate from the outside flag.
     - Bench run ``edges`` with centers on and beyond every edge and corner
       (trial netlist).
   * - R8
     - SRAM hold at the slow corner is 1.05 ns on ``A_DIN`` and 0.97 ns on
       ``A_ADDR``, more than one delay cell gives, so the write-data pins miss hold.
     - medium
     - Hold at the SRAM pins is budgeted at both corners, with about two delay
       cells a pin or an earlier SRAM clock within the skew cap.
     - Sign-off hold at the slow and fast corners in ``func`` (first full pass).
       The first run misses it: -0.014 ns at a tile copy's ``A_ADDR`` at the
       slow corner and -0.305 ns at a bank's ``A_ADDR`` at the fast corner
       (run record *First full pass*). Run D1 misses it too: -0.545 ns at the
       fast corner and -0.414 ns at the slow corner, at bank[2]'s and bank[9]'s
       ``A_DIN`` and ``A_ADDR``, behind a bank[2] clock pin that arrives 1.3 ns
       after the ``clk`` mean once extracted (run record *Sign-off from a clean
       checkout*).
   * - R9
     - Only ``clk`` had a latency target, so a small ``lite_clk`` tree would run
       about 1.8 ns ahead and miss hold into the core by about 1.3 ns.
     - medium
     - The ``lite_clk`` tree is balanced to the mean ``clk`` insertion within the
       skew cap, and the skew script reports the skew between the two clocks.
     - Sign-off hold and setup between the clocks in ``func``, and the insertion
       and skew script (first full pass). The first run misses hold from
       ``u_regs`` into the loader by 0.69 ns at the fast corner, with the
       ``lite_clk`` mean 0.30 ns ahead of the ``clk`` mean once routed (run
       record *First full pass*). In run D1 the skew script puts the
       ``lite_clk`` mean 0.052 ns after the ``clk`` mean on the sign-off
       parasitics, and the worst hold paths between the clocks meet hold at both
       corners (an own report without derate); setup between the clocks misses
       at the slow corner, by up to 4.75 ns from the solver into the read-data
       register, on the same underestimated wire loads as the rest (run record
       *Sign-off from a clean checkout*).
   * - R10
     - The bit reached the port register at cycle 17, one over the 16 that the
       reorder window is sized for, and a 10 x 10 grid measured 0.746 without a
       conflict.
     - medium
     - The interpolation and threshold share one stage, so the latency from the
       grid index register to the beat register is 15 cycles. The lane rate counts
       modules over the cycles from the first to the last grid index issued.
     - An RTL assertion, active in every bench run, that each module's latency is
       at most 16 cycles without conflicts, and the rate definition in the
       specification (trial netlist).
   * - R11
     - With the write masks tied inactive with the BIST pins, no write reaches any
       SRAM and the first walk reads power-up contents.
     - high
     - Each SRAM wrapper ties ``A_BM`` to all ones.
     - Every bench run that loads a region, and gate-level simulation of the
       netlist (trial netlist).
   * - S1
     - The corner word is the only job input, so the grid size and refinement
       rounds come from registers that software writes after ``irq``. The next
       region loads at once, and a job can start on the previous symbol's settings
       with no status to show it.
     - high
     - ``CTRL.START`` lets the corner port take one word. The core copies ``GRID``
       and ``REFINE`` in the cycle it takes the word and uses only the copies.
     - Bench run ``settings`` (region sent first, settings and ``START`` written
       late, settings written during a job), and the loader and register unit
       benches (first full pass).
   * - S2
     - A reset of one domain cleared its flip-flops at any moment relative to the
       other clock, so the running domain could sample control bits while they
       changed, and static timing does not time a clear pin into the other domain.
     - high
     - Each reset is synchronized on assertion as well as release. The other
       domain holds or blocks every value from the resetting one from one cycle
       before its flip-flops clear until they are released.
     - Bench runs ``reset_core``, ``reset_lite`` and ``reset_min`` (each reset
       alone in mid-job at several phases of the other clock, and both at their
       minimum length), and the register unit bench (first full pass).
   * - S3
     - After a core reset in mid-region the loader counted the rest of the cut-off
       region as a new one, so every later region stayed misaligned.
     - high
     - A region counts only if ``tlast`` falls on beat 6143 alone. Other beats are
       dropped up to and including the next ``tlast``, and ``STATUS.LAST`` is set.
     - Bench runs ``reset_core`` (stream continued after the reset) and ``rect``
       (early and missing ``tlast``), and the loader unit bench with the model's
       framed stream (first full pass).
   * - S4
     - Paths between ``clk`` and ``lite_clk`` were timed with both clocks ideal at
       their ports, although the chip's divider cannot place the two edges exactly
       together.
     - medium
     - The interface allows 0.2 ns of port skew either way, and both SDCs add it to
       the setup and hold uncertainty between the two clocks.
     - Sign-off setup and hold between the clocks in ``func`` (first full pass).
   * - C1
     - The reset tree filled every leaf to the fanout limit of 8, and a spare
       flip-flop joins only a leaf below it. Of the spare flip-flops in the bank
       channels, 64 then took a leaf in another channel, up to 1,428 um away across
       two bank rows.
     - medium
     - Leaves take at most 7 loads, so each keeps one place for the spare flip-flop
       nearby.
     - Run P1's placement (run record *Reset trees and tie cells*): every spare
       flip-flop is on a tree leaf, at most 178 um from its buffer.
   * - C2
     - Halving at the median count grouped one bank register beside the array with
       five loader flip-flops 1,670 um away, and the leaf net crossed the bank
       array.
     - medium
     - The reset trees halve at the middle of the loads' box, and fall back to the
       median only where the middle leaves one side empty.
     - Run P1's placement (run record *Reset trees and tie cells*): the longest leaf
       net spans 254 um (half-perimeter).
