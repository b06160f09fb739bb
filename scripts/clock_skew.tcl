# Clock insertion delay and skew
# Reads CHECK_DB at the slow corner, with parasitics from CHECK_SPEF where given, from the global route's guides
# with CHECK_GUIDES = 1 and from the placement otherwise, and measures the rising-edge arrival at every register
# and macro clock pin, without derate.
set out_dir $::env(FLOW_DIR)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.7}]
set check_name clock_skew
set check_corners slow
source scripts/clock_views.tcl
set block [ord::get_db_block]

# Collect the sinks
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/A_CLK]
    dict set sinks [get_full_name $pin] $pin
  }
}
if {![dict size $sinks]} {
  error "clock_skew: no clock sinks found"
}

# Measure each sink's arrival
set arrivals [dict create clk {} lite_clk {}]
set unclocked 0
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_skew: no arrival at $name"
  }
  dict lappend arrivals [lindex $clocks 0] [list $arrival $name]
}
puts "clock_skew: [dict size $sinks] sinks, $unclocked without exactly one clock"
if {$unclocked} {
  error "clock_skew: $unclocked sinks are reached by no clock or by several"
}

# Report each clock
set report $out_dir/reports/clock_skew.txt
file mkdir [file dirname $report]
set handle [open $report w]
set failed 0
set means [dict create]
puts $handle [format "%-9s %6s %8s %8s %8s %8s  %s" clock sinks min_ns mean_ns max_ns skew_ns "latest sink"]
foreach clock {clk lite_clk} {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  if {![llength $sorted]} {
    error "clock_skew: no sinks on $clock"
  }
  set values [lmap entry $sorted {lindex $entry 0}]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set line [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $values] $low $mean $high \
    [expr {$high - $low}] [lindex $sorted end 1]]
  puts $handle $line
  puts "clock_skew: $line"
  if {$high > $insertion_limit} {
    puts "clock_skew: FAIL $clock insertion delay [format %.3f $high] ns above $insertion_limit ns"
    set failed 1
  }
  if {$high - $low > $skew_limit} {
    puts "clock_skew: FAIL $clock skew [format %.3f [expr {$high - $low}]] ns above $skew_limit ns"
    set failed 1
  }
}

# Compare the two clocks
# The lite_clk sinks must lie within the skew cap of the clk tree's mean, so that paths between the clocks meet
# setup and hold without delay cells of their own.
set offset [expr {[dict get $means lite_clk] - [dict get $means clk]}]
set spread 0.0
foreach entry [dict get $arrivals lite_clk] {
  set spread [expr {max($spread, abs([lindex $entry 0] - [dict get $means clk]))}]
}
set line [format "lite_clk mean %+.3f ns from the clk mean, farthest lite_clk sink %.3f ns from it" $offset $spread]
puts $handle $line
puts "clock_skew: $line"
close $handle
if {$spread > $skew_limit} {
  puts "clock_skew: FAIL lite_clk sinks lie up to [format %.3f $spread] ns from the clk mean"
  set failed 1
}
puts "clock_skew: wrote $report"
puts [expr {$failed ? "SKEW FAIL" : "SKEW PASS"}]
if {$failed} {
  exit 1
}
