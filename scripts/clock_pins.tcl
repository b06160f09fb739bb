# Clock pins against their feeders
set out_dir $::env(FLOW_DIR)
set check_name clock_pins
set check_corners {slow fast}
source scripts/clock_views.tcl
set block [ord::get_db_block]
set report $out_dir/reports/clock_pins.txt
file mkdir [file dirname $report]
set handle [open $report w]

# Compare each macro's clock with the registers that feed it
# A positive lead means that the macro is clocked after its earliest feeding register, at the slow corner.
puts $handle [format "%-34s %8s %8s %8s  %s" macro clock_ns feeders lead_ns "earliest feeder"]
set worst_lead -1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set clock_pin [get_pins [$inst getName]/A_CLK]
  set clock [get_property $clock_pin arrival_max_rise]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set earliest 1e9
  set first ""
  set feeders 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell eq "" || [get_full_name $start_cell] eq [$inst getName]} {
      continue
    }
    set start_clock [get_pins -quiet [get_full_name $start_cell]/CLK]
    if {$start_clock eq "" || [get_property $start_clock clocks] eq ""} {
      continue
    }
    incr feeders
    set arrival [get_property $start_clock arrival_max_rise]
    if {$arrival < $earliest} {
      set earliest $arrival
      set first [get_full_name $start_clock]
    }
  }
  set lead [expr {$feeders ? $clock - $earliest : 0.0}]
  set worst_lead [expr {max($worst_lead, $lead)}]
  puts $handle [format "%-34s %8.3f %8d %+8.3f  %s" [$inst getName] $clock $feeders $lead $first]
}

# Find the worst clock-pin slew over both corners
set worst_slew 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}

# Find the largest fanout of a clock net
set worst_fanout 0
set fanout_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads > $worst_fanout} {
    set worst_fanout $loads
    set fanout_net [$net getName]
  }
}
set lines [list [format "worst macro lead %+.3f ns" $worst_lead] \
  [format "worst clock-pin slew %.1f ps at %s" [expr {$worst_slew * 1000}] $slew_pin] \
  "largest clock fanout $worst_fanout on $fanout_net"]
foreach line $lines {
  puts $handle $line
  puts "clock_pins: $line"
}
close $handle
puts "clock_pins: wrote $report"
