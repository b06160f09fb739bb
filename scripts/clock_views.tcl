# Clock checks' views and parasitics
# Sourced with check_name and check_corners set. Reads CHECK_DB at those corners, with parasitics from CHECK_SPEF
# (and CHECK_SPEF_FAST at the fast corner) where given, from the global route's guides with CHECK_GUIDES = 1 and
# from the placement otherwise.
read_db $::env(CHECK_DB)
source flow/views.tcl
read_views $check_corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Measure the tree itself
# The on-chip variation derate belongs to the timing checks, which carry it, so the tree is measured without it.
unset_timing_derate
set estimate_corners [expr {$check_corners eq "slow" ? {} : $check_corners}]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {$check_corners eq "slow"} {
    read_spef $::env(CHECK_SPEF)
    puts "$check_name: parasitics from $::env(CHECK_SPEF)"
  } else {
    read_spef -corner slow $::env(CHECK_SPEF)
    read_spef -corner fast $::env(CHECK_SPEF_FAST)
    puts "$check_name: parasitics from $::env(CHECK_SPEF) and $::env(CHECK_SPEF_FAST)"
  }
} elseif {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES)} {
  source flow/wire_rc.tcl
  set_wire_estimate $estimate_corners
  estimate_parasitics -global_routing
  puts "$check_name: parasitics estimated from the global route's guides"
} else {
  source flow/wire_rc.tcl
  set_wire_estimate $estimate_corners
  estimate_parasitics -placement
  puts "$check_name: parasitics estimated from the placement"
}
