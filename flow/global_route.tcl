# Global route
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
source flow/macro_routing.tcl
read_db $out_dir/post_cts.odb
source flow/views.tcl
source flow/antennas.tcl
read_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
source flow/spare_reach.tcl
set_wire_estimate {slow fast}
set block [ord::get_db_block]
file mkdir $out_dir/reports

# Routing layers and capacity (flow/macro_routing.tcl)
set_route_capacity

# Double width and spacing on the clock trunk and H-tree
# Their nets run up to 700 um between buffers; twice the width halves their resistance, and twice the spacing keeps
# the coupling to their neighbours down. The nets from a tap's gate buffers to the clock gates of its region
# (clk_trunk_gates_*) are leaf nets of at most eight loads, 200 um across at the median, and keep the default
# rule: in run N2 one of them, double spaced on Metal2 through the crossbar column, was the net with the most
# violations in the detailed route's stalled patch.
create_ndr -name clock_trunk -width [list $::env(TRUNK_NDR_LAYERS) $::env(TRUNK_NDR_WIDTH)] \
  -spacing [list $::env(TRUNK_NDR_LAYERS) $::env(TRUNK_NDR_SPACING)]
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clk_trunk_*_net [$net getName]] && ![string match clk_trunk_gates_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "global_route: double width and spacing on $trunk_nets trunk nets"

# Route
# A report left by an earlier run would be read as this run's overflow.
set report $out_dir/reports/global_route_congestion.rpt
file delete -force $report
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report -verbose

# Repair on the routed wires
# The placement estimate runs a net straight over the macros, where its route has to go round them, so slew,
# capacitance and setup are repaired again on the global route's parasitics, and the changed nets routed again.
# Hold stays with the repair after the tree: here the hold repair stopped the incremental route (GRT-0232).
proc reroute_changed {} {
  global report
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
}
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
# scan_en and test_mode are left free while slew and capacitance are repaired, so that their trees are repaired too.
proc repair_nets {} {
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  legalize_holding_spares
  reroute_changed
  estimate_parasitics -global_routing
}
repair_nets
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
legalize_holding_spares
reroute_changed

# Repair antennas
# The diodes load their nets and can take a driver past the fanout limit, so slew, capacitance and fanout are
# repaired once more after them, and setup again after that: in run G3 the fanout repair after the diodes put
# single-strength buffers on the stall path's nets and took the slack from -0.31 to -2.20 ns with no timing repair
# after it. Antenna repair straight after a parasitics estimate stopped on EST-0104, so it follows the timing
# repair and its incremental route.
repair_antennas_kept $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_nets
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
legalize_holding_spares
reroute_changed

# Pull the last stray cells into the spares' reach
# The repairs' buffers land where their nets need them, and in run H1 a few cells stood up to 10 um beyond the reach
# of some kind (repair buffers, loader cells in the strip's northwest corner). Only those cells move, by a few
# micrometres, and their nets are routed again.
global_route -start_incremental
pull_into_spare_reach global_route
reroute_changed
check_antennas -report_file $out_dir/reports/global_route_antennas.rpt
global_connect

# Report timing on the routed estimate
estimate_parasitics -global_routing
puts "global_route: slow and fast corners, global-route parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stop on overflow
# Detailed routing starts only from a global route without overflow. The router writes no report when nothing
# overflows.
set overflow 0
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {violation type: (\S+)} $line]} {
      incr overflow
    }
  }
  close $handle
}
puts "global_route: $overflow congested gcells in the report"
if {$overflow} {
  write_db $out_dir/global_route_congested.odb
  error "global_route: the global route overflows, see $out_dir/global_route_congested.odb"
}

# Save the guides
write_db $out_dir/global_route.odb.tmp
file rename -force $out_dir/global_route.odb.tmp $out_dir/global_route.odb
puts "global_route: wrote $out_dir/global_route.odb"
