Implementation runs

This folder keeps the runs of the Trammel-GFS flow that decided something, failed ones included. Each row of
``runs.csv`` is one such run, and each has a short record beside this file with the tool's own lines, the cause, the
fix and the figures before and after.

The flow runs from the repository root with ``make synth``, ``make floorplan``, ``make pdn``, ``make place``,
``make report``, ``make cts``, ``make post-cts``, ``make global-route``, ``make detail-route``, ``make eco`` and ``make final``. Every stage reads the previous stage's checkpoint under ``build/flow/`` and reruns only when the
content of its inputs changes. Runs up to the repair after the clock tree used 8 threads until commit 4d98015 and 7 since; a record says where a stage ran at another count.

Columns
-------

column     meaning
run        name of the record (``NAME.rst``)
stage      last stage the run reached
wns_ns     worst setup slack at the slow corner (1.08 V, 125 C), ideal clocks, placement parasitics
tns_ns     total negative setup slack, same conditions
hold_ns    worst hold slack, same conditions; before the clock tree it only shows the SRAM input hold
overflow   global-route overflow, where a global route was run
drc        router violations of a detailed route, or of its first pass where the route was stopped
area_um2   standard-cell area; for synthesis the Liberty area, after placement the placed area without macros
minutes    wall-clock time of the row's stage, at the thread count that its record names

Timing before the clock tree is an estimate: clocks are ideal, wires are estimated from placement, and the SRAM
views are the kit's Liberty models. After the tree the clocks are propagated; a global-route row reads the global
route's parasitics with the slow and fast corners together, and a sign-off row (stage ``signoff``) the extracted
parasitics one corner at a time, with hold at its worst corner. An empty cell means the figure was not measured in
that run.

Records
-------

- ``walk_order_sweep.rst``: the cycle-model sweep that chose the lanes' walk order.
- ``synth_first.rst``: the first synthesis count of the integrated RTL and the lane decision.
- ``place_slew.rst``: the first placement, ruined by unbuffered scan and slow SRAM enable nets.
- ``place_repair.rst``: setup repair at placement, and the paths that are left.
- ``place_interpolation.rst``: the lane's interpolation products narrowed, which closed placed setup.
- ``congestion_channels.rst``: the global-route congestion map and the overloaded middle channel.
- ``spares_reach.rst``: spare cells that legalization moved out of reach.
- ``synth_units.rst``: synthesis with unit boundaries, so that every cell keeps its unit's name.
- ``channel_congestion.rst``: the causes of the channel overflow and the placement steps that removed most of it.
- ``cts_trunk.rst``: a placed clock trunk with the gated nets as separate roots, and why it missed skew.
- ``scan_out_buffers.rst``: the scan-out port buffers kept while the chains are stitched.
- ``post_cts.rst``: the first clock tree and the repair after it.
- ``mutant_survivors.rst``: the surviving mutants and the checks that catch them.
- ``check_floorplan_fault.rst``: the floorplan and scan check failing on a damaged database.
- ``early_sdc.rst``: the early sign-off run and the port budgets it asked for.
- ``gatesim_synth.rst``: every bench run on the synthesized netlist.
- ``ci_time.rst``: the time of the continuous-integration run.
- ``spares_share.rst``: spare groups laid by a cover of the cells rather than a lattice.
- ``loader_band.rst``: a packed loader and drivers at the channel ends, which made the global route worse.
- ``route_capacity.rst``: the layer capacity cuts and the routing gap that gave a global route without overflow.
- ``first_signoff.rst``: the first run to GDS and the whole sign-off on it, with every miss.
- ``clock_htree.rst``: the builder's tree traced, and the trunk, H-tree and balancing buffers that replaced it.
- ``clean_signoff.rst``: run D1, ``make signoff`` from a clean checkout with the trunk and H-tree, to GDS and the whole sign-off, its verdict, and the wire estimate that the repairs misread.
- ``wire_estimate.rst``: runs D2 and E1, the fitted wire estimate through the clock tree and the global route, the
  resizer's buffer chains, the routing capacity that ended the overflow, and the ECO stage on run D1's layout.

- ``path_shortening.rst``: run F1, the RTL changes that brought placed setup within 5 % of the period with the
  fitted estimate, and the spare cells' reach after the placement's repairs.

- ``route_detours.rst``: the global route's detours round the bank rows, the lighter capacity cuts, and run F1's
  clock tree and global route.

- ``anchored_placement.rst``: run G1, the strips beside the bank array closed, the other cells placed again around
  the moved units, and the spare groups kept off blockages: placed setup met and 237 spare groups; runs G2 and G3,
  the spares' reach held through the clock tree, clock nets split to the fanout limit, and the global route.
- ``route_repair_order.rst``: run H1, setup repaired again after the antenna repair at the global route, and the
  reset ports' budget counted from the port.
- ``reset_trees.rst``: run P1, planned reset trees and each macro's own tie cells, to the global route.
- ``closure_route.rst``: run H1's detailed route, its violations by pass and by area, the heavier cuts east of the
  array (run R1), and the antenna round that stopped on DRT-0206.
- ``clock_branches.rst``: runs C1 to C3, the clock tree's leaves, taps and balancing chains kept beside their sinks
  in the bank array, which met hold on the global route.

- ``revb_bench.rst``: revision B's priority toggle and ``STATUS.OUTSIDE`` as patches, the model's alternating
  priority checked against the RTL, the bench runs, the sweep under alternating priority and the size of each change.
- ``revb_eco.rst``: revision B's ECO on run C3's layout, its spare cells, its route with every other net held, and
  the layer jumps and lifted guides that keep the changed nets within the antenna rule without a diode.
- ``eco_trunk_hold.rst``: runs HX, the ECO's route opening the clock trunk's double-width nets, and the trunk held
  out of the route as obstructions.
- ``closure_run_k1.rst``: run K1, ``make signoff`` from a clean checkout through the detailed route and into the
  two-round ECO with the trunk held, stage by stage.
- ``eco_route_k1.rst``: runs E2 and E3, the ECO's first round repeated on run K1's routed layout with smaller
  margins and the diodes out of the fanout count, and where its route spends its tail.
- ``wire_estimate_guides.rst``: run K1's setup gap between the global route and the extraction, endpoint by endpoint,
  and the wire estimate refitted on the global route's guides.
- ``closure_run_k2.rst``: run K2, ``make signoff`` from a clean checkout with the refitted wire estimate, stage by
  stage to the ECO's first round, whose route stalled on two violations; the machine was shut down before it ended.
- ``closure_run_k3.rst``: run K3, ``make signoff`` from a clean checkout on a new machine through the detailed route
  and the ECO's first round, where the detailed route's tail sits, and the ECO route's rip-up tried and taken out.
- ``route_time_l.rst``: runs L1 to L3, the global route's capacity on Metal2 and the pin-dense spots against the
  detailed route's passes and time.
- ``eco_k3_route.rst``: sign-off of run K3's detailed route as it was, runs K4 and K4b (the ECO stage and
  ``make signoff`` on that route), the trunk wire in the crossbar column and the wide-metal spacing beside held wires.
- ``spares_blockage.rst``: run M1, hard blockages over the rows beyond the spares' reach, so that no stage pushes a
  cell out of it.
- ``revb_timing.rst``: runs T1 to T16, revision B's ECO on run K4b's, K5's and K6's layouts with the toggle beside the
  leader mux, the OUTSIDE events stretched beside the lanes, inverter repeaters on the long nets, held patches and a
  route check; runs H1 to H3, the priority net's branch buffer that revision A's ECO keeps for the leader.
- ``closure_run_k5.rst``: runs K5 and K5b, a clean-checkout ``make signoff`` of commit 54ef485 with the second
  ECO round of commit 0c14548: SIGNOFF FAIL on 0.021 ns of setup and one SRAM output's capacitance.
- ``clock_skew_plan.rst``: run K4b's clock latency split by part of the tree, and runs S0 to S4, the clock stage
  with the balancing fix, the clock gates' own buffers, free points and upright branches in free columns, to the
  global route.
- ``eco_sizing_parasitics.rst``: runs Q1 to Q3, the ECO's second round timed on placement estimates of the nets it
  sized, and the round that keeps every extracted wire; sign-off's slack and electrical checks pass on run K5's
  layout with it.
- ``closure_run_k6.rst``: runs K6, K6a and K6b, ``make signoff`` from a clean clone with the replanned clock tree,
  the spares' blockages and the ECO on extracted wires, and the fill under the blockages: SIGNOFF PASS trammel_gfs.
- ``closure_run_k7.rst``: run K7, ``make signoff`` from a clean clone of commit a1056d2 with the priority net's branch
  buffer, every stage of revision A at one commit.

- ``lane_rate.rst``: run LR1, the lane rate of both revisions through the ports on 21 geometries, with and without
  bank conflicts: the target missed on geometries with conflicts.
- ``round_timing.rst``: runs RT1 to RT4, the solver's round lengths and the workload walk with two and three lanes, in both revisions.
- ``bench_defects.rst``: the bench tests of the flat tiles, the writes that the lite reset drops and the saturating
  ``WALK_CYCLES``, failing on the RTL before commit fb20420 and passing after it.
- ``flat_tile_floor.rst``: the flat-tile rule against the noise floor, the loader's size and runs R1, G62L, G70
  and R2 of its placement, and the bench tests failing on commit 4aa3bca and passing on commit 0a000b8.
- ``closure_run_r3.rst``: run R3, ``make signoff`` of the current RTL with the ``h`` register stripes, whose detailed
  route stalled in the crossbar column, and placement runs V1 to V3, of which V3's density hold on the column went
  into the flow.
- ``closure_run_w1.rst``: runs W1 and W2, ``make signoff`` of commit a8d5da8, whose detailed route worked for three
  hours on the crossbar flip-flops packed at the column's north end, and the spreading of the moved units by area, with
  which run W2's main route ended clean in 64 minutes; run W2's ECO rounds, SIGNOFF PASS of revision A, the revision
  B ECO fix of commit c9b58ef and SIGNOFF PASS of revision B, and both revisions' hand-off views.
- ``closure_run_x.rst``: runs X1 and X2, ``make signoff`` from clean clones of the RTL whose loader select Icarus
  Verilog compiles; the revision B chain that found no spare within 100 um of its path and the wider corridor of
  commit e808a28; run X1's failed parasitics and slack checks, their causes (a tie net whose extracted network was
  split, and up-sized cells that the ECO's legalization moved far), the ECO change of commit 879a88a, and run X2's
  sign-off at that commit.
- ``placement_overflow.rst``: runs N1 and N2, the second global placement pass that spread the units while its
  overflow sat just above 0.10, and the pass stopped at 0.11.

- ``closure_run_n2.rst``: run N2, ``make signoff`` from a clean clone of the mended RTL, stage by stage to its
  detailed route, which was stopped with 500 violations, most of them in one patch east of the bank array.
- ``closure_run_n3.rst``: run N3, the patch of run N2's detailed route read cell by cell, the padded legalization
  and the tap gate nets on the default rule, the route again from detailed placement, and probes N4 to N9 of the
  patch's clock gates and tree roots.

``signoff.csv`` holds the figures that the last sign-off runs wrote with ``--record``: both revisions' from run X2. The next run compares its figures with them.
