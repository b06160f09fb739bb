# Clock tree
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/placed.odb
source flow/views.tcl
read_views slow
read_sdc $::env(FUNC_SDC)
source flow/wire_rc.tcl
source flow/spare_reach.tcl
set_wire_estimate
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Build the trunk and the H-tree, then the tree below their taps
# The builder alone put its root at the middle of the sinks, 2 mm from the pin, and reached the far banks through
# 22 buffers; the trunk and H-tree reach every region through a few widely spaced ones.
source flow/halve_loads.tcl
source flow/clock_trunk.tcl
set roots [trunk::build clk]
lappend roots [$block findNet lite_clk]
# With its obstruction handling the builder moved the leaf buffers of the channels' registers out of the bank array
# to its east edge, up to 750 um from their sinks (run P1: 105 builder nets with a load over 200 um away; run G3:
# bank read-data clock pins at 0.17 ns of slew). Without it the leaves stand among their sinks, and detailed
# placement legalizes them (run C1: 11 such nets).
clock_tree_synthesis -clk_nets [join [lmap net $roots {$net getName}] " "] \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -no_obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Split the clock nets over the fanout limit
# The builder leaves some tree roots without buffers on the upper levels, and one loader clock-gate root drove 32
# buffers, against the kit's fanout limit of 8. The loads of such a net are halved along the longer side of their
# box until each part is within the limit, and each part gets a buffer of the driver's cell at its centre; the
# balancing below then evens out the added level.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set name [get_name [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]]
    foreach part [halve_loads $loads $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / double([llength $part]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]) / $dbu}]
      insert_buffer -net $name -load_pins [lmap load $part {get_pins [lindex $load 2]}] -buffer_cell $master \
        -buffer_name clk_split_$split -net_name clk_split_${split}_net -location [list $x $y]
      incr split
    }
  }
  puts "cts: $split buffers added to clock nets over $limit loads"
}
split_clock_fanout $::env(CLOCK_FANOUT_LIMIT)
estimate_parasitics -placement

# Balance the branches with delay buffers
source flow/clock_balance.tcl
balance::run clk $::env(CTS_BALANCE_BUFFER) $::env(CTS_BALANCE_STEP) $::env(CTS_BALANCE_LIMIT)

# Balance lite_clk to clk
# The lite_clk tree is small and would run well ahead of the clk tree, so buffers at its pin delay it until its mean
# arrival at the registers lies within half a buffer of the clk mean.
proc clock_mean {name} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq $name} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
for {set index 1} {$index <= $::env(LITE_BALANCE_LIMIT)} {incr index} {
  set gap [expr {[clock_mean clk] - [clock_mean lite_clk]}]
  puts [format "cts: lite_clk mean arrival %.3f ns ahead of clk" $gap]
  if {$gap < $::env(LITE_BALANCE_STEP) / 2.0} {
    break
  }
  insert_buffer -net lite_clk -buffer_cell $::env(LITE_BALANCE_BUFFER) -buffer_name lite_clk_delay \
    -net_name lite_clk_delay_net \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 20}]]
  estimate_parasitics -placement
}
legalize_holding_spares

# Trim the lite_clk chain on the legalized tree
# The chain's buffers stand at one point while it is built, with no wire between them. Legalized, they spread over
# about 30 um, and in run C3 lite_clk then arrived 0.37 ns after clk; buffers come off the chain until it lies within
# half a buffer again.
set chain [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match lite_clk_delay* [$inst getName]] ? [$inst getName] : [continue]}}]]
estimate_parasitics -placement
while {[llength $chain]} {
  set late [expr {[clock_mean lite_clk] - [clock_mean clk]}]
  puts [format "cts: lite_clk mean arrival %.3f ns after clk, legalized" $late]
  if {$late < $::env(LITE_BALANCE_STEP) / 2.0} {
    break
  }
  remove_buffers [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  estimate_parasitics -placement
}
pull_into_spare_reach cts
check_placement -verbose

# Report the tree
report_clock_latency -clock clk
report_clock_skew

# Save the tree
write_db $out_dir/cts.odb.tmp
file rename -force $out_dir/cts.odb.tmp $out_dir/cts.odb
puts "cts: wrote $out_dir/cts.odb"
