# Timing repair after the clock tree
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/cts.odb
source flow/views.tcl
read_views {slow fast}
set block [ord::get_db_block]

# Read the constraints against the built tree
# The port budgets then count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
source flow/spare_reach.tcl
set_wire_estimate {slow fast}
estimate_parasitics -placement
puts "post_cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at the slow corner
# The resizer strings buffers one behind another on single-load nets (up to 35 in a row on one path), all at about
# one place; legalizing then spreads them by up to 80 um in the crowded lane area, and the path that it reported at
# -1.05 ns read -3.66 ns (run record *Fitted wire estimate*). So the cells are legalized, every resizer buffer that
# a buffer drives alone is removed, and a second repair only sizes cells and swaps pins.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
legalize_holding_spares
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]
        && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "post_cts: [llength $chained] resizer buffers driven alone by a buffer removed"
# remove_buffers with no names removes every buffer, the clock tree's too
if {[llength $chained]} {
  remove_buffers {*}$chained
}
legalize_holding_spares
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_gate_cloning

# Repair hold at both corners
# scan_en is left free, so the scan paths from each flip-flop to the next get their hold repair too.
# The input ports' own nets are held, so that a delay cell never stands between a port and its port buffer.
set port_nets [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  get_nets [[$bterm getNet] getName]
}]
set_dont_touch $port_nets
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $port_nets
global_connect

# Legalize
legalize_holding_spares
pull_into_spare_reach post_cts
check_placement -verbose
estimate_parasitics -placement
puts "post_cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

# Save the repaired tree
write_db $out_dir/post_cts.odb.tmp
file rename -force $out_dir/post_cts.odb.tmp $out_dir/post_cts.odb
puts "post_cts: wrote $out_dir/post_cts.odb"
