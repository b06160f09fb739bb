# Clock balancing by delay buffers
# Sourced by the clock-tree stage once the tree is built and its parasitics estimated. The tree builder balances
# each tap's tree alone, so the macros on sparse taps and the registers ahead of a clock gate arrive up to 1 ns
# before the registers behind a gate in a dense region. Going down the tree level by level, each net whose latest
# sink still arrives more than one step before the latest sink of the whole clock gets delay buffers right after
# its driver, as many as the gap holds whole steps; the rest of the gap is left to the levels below.

namespace eval balance {
  variable block [ord::get_db_block]
  variable count 0
  variable macro_lead 0.0
  variable macro_pins
  array set macro_pins {}
}


# The clock-tree cells are the buffers, inverters and clock gates on the clock's nets; every other load is a sink.
# A clock gate's enable pins are no part of the tree.
proc balance::split_loads {net} {
  set sinks {}
  set children {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
      ([string match *lgcp* $master] && $port eq "CLK")} {
      set out [get_pins -quiet -of_objects $cell -filter "direction==output"]
      set child [get_nets -quiet -of_objects $out]
      if {$child ne ""} {
        lappend children $child
      }
    } elseif {![string match *lgcp* $master]} {
      lappend sinks $pin
    }
  }
  return [list $sinks $children]
}

# Every sink pin below a net
proc balance::sinks_below {net} {
  lassign [split_loads $net] sinks children
  foreach child $children {
    lappend sinks {*}[sinks_below $child]
  }
  return $sinks
}

# A sink's arrival as the balancing reads it
# A macro's clock pin counts one step later than it arrives, so that it is lifted to a step short of the
# registers: its input hold then never rests on a clock that comes after the registers that feed it.
proc balance::arrival {pin} {
  variable macro_lead
  variable macro_pins
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    return ""
  }
  set name [get_full_name $pin]
  if {![info exists macro_pins($name)]} {
    set macro_pins($name) [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
  }
  return [expr {$macro_pins($name) ? $value + $macro_lead : $value}]
}

proc balance::earliest {pins} {
  set earliest 1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

proc balance::latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [arrival $pin]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Put one delay buffer right after a net's driver, ahead of the given loads (all of them when none are given), and
# return the net that the buffer drives. The buffer takes the driver's own cell where that is a buffer, so that the
# wire keeps its drive, and the given cell otherwise.
proc balance::delay {net buffer loads} {
  variable block
  variable count
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver ne ""} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set buffer $master
    }
    set box [$inst getBBox]
  } else {
    set box [lindex [[lindex [[$block findBTerm [get_name [get_ports -of_objects $net]]] getBPins] 0] getBoxes] 0]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]

  # Put the buffers of a macro's own branch at the macro's clock pin
  # A driver beside a bank row has free sites on both sides of it, and legalization spread a chain of delay buffers
  # over both, so every link of the chain crossed the bank row, which the global route can only go round. The pin
  # faces a channel with room to spare.
  set pins [expr {[llength $loads] ? $loads : [get_pins -quiet -of_objects $net -filter "direction==input"]}]
  set pin_x 0.0
  set pin_y 0.0
  set macro_pins 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found px py
      if {$found} {
        set pin_x [expr {$pin_x + $px}]
        set pin_y [expr {$pin_y + $py}]
        incr macro_pins
      }
    }
  }
  if {$macro_pins && $macro_pins == [llength $pins]} {
    set x [expr {$pin_x / $macro_pins / [$block getDefUnits]}]
    set y [expr {$pin_y / $macro_pins / [$block getDefUnits]}]
  }

  # Keep a chain together at its load's end: a buffer ahead of a single buffer goes where that one is
  # Placed at the driver, a chain ahead of an H-tree tap was split by legalization: in run C2 one link stood beside
  # the tap and three beside the driver, 440 um away across a bank row, and bank[6]'s clock pin came 0.7 ns late on
  # the global route.
  if {[llength $pins] == 1} {
    set load [sta::sta_to_db_inst [get_cells -of_objects $pins]]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      set load_box [$load getBBox]
      set x [expr {([$load_box xMin] + [$load_box xMax]) / 2.0 / [$block getDefUnits]}]
      set y [expr {([$load_box yMin] + [$load_box yMax]) / 2.0 / [$block getDefUnits]}]
    }
  }
  set name clk_balance_$count
  incr count
  # Take the new net from the buffer itself: insert_buffer appends a number to the names that it is given, and a
  # lookup by the given name found nothing, so each early group got one buffer and was never lifted again
  if {[llength $loads]} {
    set inst [insert_buffer -net $net -load_pins $loads -buffer_cell $buffer -buffer_name $name \
      -net_name ${name}_net -location [list $x $y]]
    return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
  }
  insert_buffer -net $net -buffer_cell $buffer -buffer_name $name -net_name ${name}_net -location [list $x $y]
  return $net
}

# Balance the tree below the named root net
# Top down, a net whose every sink arrives at least a step early gets delay buffers ahead of all its loads, one at a
# time until less than a step is left; sinks on a net that also drives later branches get a buffer of their own,
# whose net is then lifted the same way one level down.
proc balance::run {root_name buffer step limit} {
  variable count
  variable macro_lead $step
  set root [get_nets $root_name]
  set target [latest [sinks_below $root]]
  puts [format "clock_balance: %s latest sink %.3f ns" $root_name $target]
  set start $count
  set level [list $root]
  set depth 0
  while {[llength $level]} {
    set next {}
    set before $count
    foreach net $level {
      set below [sinks_below $net]
      if {![llength $below]} {
        continue
      }
      for {set stage 0} {$stage < $limit} {incr stage} {
        if {$target - [latest $below] < $step} {
          break
        }
        delay $net $buffer {}
      }
      lassign [split_loads $net] sinks children
      lappend next {*}$children
      if {![llength $children]} {
        continue
      }
      set early {}
      foreach pin $sinks {
        set arrival [arrival $pin]
        if {$arrival ne "" && $target - $arrival >= $step} {
          lappend early $pin
        }
      }
      if {[llength $early]} {
        lappend next [delay $net $buffer $early]
      }
    }
    estimate_parasitics -placement
    puts "clock_balance: level $depth, [llength $level] nets, [expr {$count - $before}] delay buffers"
    set level $next
    incr depth
  }
  puts [format "clock_balance: %s latest sink %.3f ns, earliest %.3f ns, %d delay buffers" $root_name \
    [latest [sinks_below $root]] [earliest [sinks_below $root]] [expr {$count - $start}]]
}
