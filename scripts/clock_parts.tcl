# Clock latency by part
set out_dir $::env(FLOW_DIR)
set check_name clock_parts
set check_corners slow
source scripts/clock_views.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_count [expr {[info exists ::env(TRUNK_COUNT)] ? $::env(TRUNK_COUNT) : 4}]

# Name the part that a clock cell belongs to
proc part_of {name master} {
  if {[string match *lgcp* $master]} {
    return gate
  }
  if {[regexp {^clk_trunk_([0-9]+)$} $name -> index]} {
    return [expr {$index < $::trunk_count ? "trunk" : "htree"}]
  }
  foreach {pattern part} {clk_trunk_gates_* gate_tap clk_balance_* balance clk_split_* split clkbuf_* builder clkload* builder \
      delaybuf_* builder lite_clk_delay* lite_delay} {
    if {[string match $pattern $name]} {
      return $part
    }
  }
  return other
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $value] ? $value : 0.0}]
}

# Walk a net back to its port: a list of {part cell_ns wire_ns cell master x y} from the root down, where wire_ns
# is the wire from that cell's output to the input below it on the path
array set chains {}
proc chain_of {net load} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    return [list [list port 0.0 [arrival $load] port port 0 0]]
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
  if {[llength $input] > 1} {
    set input [get_pins [get_full_name $cell]/CLK]
  }
  set input_net [get_nets -of_objects $input]
  set key [get_full_name $input_net]|[get_full_name $input]
  if {![info exists ::chains($key)]} {
    set ::chains($key) [chain_of $input_net $input]
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set step [list [part_of $name $master] [expr {[arrival $driver] - [arrival $input]}] \
    [expr {[arrival $load] - [arrival $driver]}] $name $master [format %.0f $x] [format %.0f $y]]
  return [concat $::chains($key) [list $step]]
}

# Collect the sinks
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins [$inst getName]/A_CLK]
  }
}

# Write one line a sink
set report $out_dir/reports/clock_parts.txt
file mkdir [file dirname $report]
set handle [open $report w]
set count 0
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set chain [chain_of [get_nets -of_objects $pin] $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $handle [list [get_full_name $pin] $master $clocks [format %.4f [arrival $pin]] \
    [format %.0f [expr {$x / double($dbu)}]] [format %.0f [expr {$y / double($dbu)}]] \
    [lmap step $chain {lreplace $step 1 2 [format %.4f [lindex $step 1]] [format %.4f [lindex $step 2]]}]]
  incr count
}
close $handle
puts "clock_parts: $count sinks written to $report"
