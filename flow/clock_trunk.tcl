# Clock trunk and H-tree
# Sourced by the clock-tree stage before the tree builder. A trunk of buffers runs from the clk pin at the southwest
# corner to the middle of the core, and an H-tree of CTS_H_LEVELS levels spreads from there to one tap in each of
# 2^levels equal regions. Each clock sink is moved to the tap of its region, each clock gate is copied once for each
# region that holds its registers and clocked from a buffer beside the tap, and the tree builder then fills in below
# the taps only.
#
# The buffers stand at most CTS_TRUNK_SPACING apart. On Metal4 and Metal5 a buffer's own delay outweighs the wire's
# by far at a few hundred um, so few, widely spaced buffers give the shortest insertion delay; each point is moved
# out of a macro or a blockage to the nearest free spot, and the detailed placer legalizes it.

namespace eval trunk {
  variable block [ord::get_db_block]
  variable dbu [$block getDefUnits]
  variable master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  variable obstacles {}
  variable macro_boxes {}
  variable count 0
  variable nets {}
  variable leaves {}
}

# Keep-out boxes: the macros with their halo, and the hard placement blockages
proc trunk::collect_obstacles {} {
  variable block
  variable dbu
  variable obstacles
  variable macro_boxes
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set macro_boxes $obstacles
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Move a point (dbu) to the nearest spot outside every keep-out box and inside the core
# The two banks of a pair stand closer than their two halos, so a point pushed out of one bank's side landed in
# the other's halo and was pushed back, and the detailed placer then took the buffer to whichever side of the pair
# was nearer: in run K4b an H-tree buffer stood 470 um from its tap, across two bank rows. Every way out of each box
# is followed instead, and the nearest point that no box holds is taken.
proc trunk::free_point {x y} {
  variable block
  variable obstacles
  variable dbu
  set core [$block getCoreArea]
  set step [expr {round(2 * $dbu)}]
  set x [expr {max([$core xMin] + 10 * $step, min([$core xMax] - 10 * $step, $x))}]
  set y [expr {max([$core yMin] + 2 * $step, min([$core yMax] - 2 * $step, $y))}]
  set best [list $x $y]
  set best_distance inf
  set points [list [list $x $y]]
  for {set round 0} {$round < 5 && [llength $points]} {incr round} {
    set next {}
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set holder {}
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set holder $box
          break
        }
      }
      if {![llength $holder]} {
        set best $point
        set best_distance $distance
        continue
      }
      lassign $holder x0 y0 x1 y1
      foreach exit [list [list [expr {$x0 - $step}] $py] [list [expr {$x1 + $step}] $py] \
          [list $px [expr {$y0 - $step}]] [list $px [expr {$y1 + $step}]]] {
        lassign $exit ex ey
        if {$ex >= [$core xMin] + 10 * $step && $ex <= [$core xMax] - 10 * $step &&
            $ey >= [$core yMin] + 2 * $step && $ey <= [$core yMax] - 2 * $step} {
          lappend next $exit
        }
      }
    }
    set points $next
  }
  return $best
}

# Place one buffer centred on a point (dbu), driving a new clock net; returns the net
proc trunk::add_buffer {x y input_net {name ""}} {
  variable block
  variable master
  variable count
  variable nets
  lassign [free_point $x $y] x y
  if {$name eq ""} {
    set name "clk_trunk_$count"
    incr count
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lappend nets $net
  return $net
}

# Whether an upright run at x from y0 to y1 (dbu) stays clear of every macro
proc trunk::upright_clear {x y0 y1} {
  variable macro_boxes
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $low < $by1 && $high > $by0} {
      return 0
    }
  }
  return 1
}

# The x nearest to a point's (dbu) at which an upright run from y0 to y1 crosses no macro, inside the given range
# of x where one is free there
proc trunk::clear_column {x y0 y1 low high} {
  variable macro_boxes
  variable dbu
  if {[upright_clear $x $y0 $y1]} {
    return $x
  }
  set step [expr {round(2 * $dbu)}]
  set best $x
  set best_distance inf
  set best_inside 0
  foreach box $macro_boxes {
    foreach column [list [expr {[lindex $box 0] - $step}] [expr {[lindex $box 2] + $step}]] {
      if {![upright_clear $column $y0 $y1]} {
        continue
      }
      set inside [expr {$column >= $low && $column <= $high}]
      set distance [expr {abs($column - $x)}]
      if {$inside > $best_inside || ($inside == $best_inside && $distance < $best_distance)} {
        set best $column
        set best_distance $distance
        set best_inside $inside
      }
    }
  }
  return $best
}

# A buffered wire from one point to a free spot near another (dbu), upright first, one buffer at most every spacing
# and one at the end; returns the net that the end buffer drives
proc trunk::wire {x0 y0 x1 y1 input_net} {
  variable dbu
  set spacing [expr {double($::env(CTS_TRUNK_SPACING)) * $dbu}]
  lassign [free_point $x1 $y1] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    # Vertical leg first, then horizontal
    set vertical [expr {abs($y1 - $y0)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set net [add_buffer [expr {round($x)}] [expr {round($y)}] $net]
  }
  return $net
}

# The H-tree below a point: split the region along its longer side, levels times
proc trunk::htree {x0 y0 x1 y1 levels net} {
  variable leaves
  if {$levels == 0} {
    lappend leaves [list $x0 $y0 $x1 $y1 $net]
    return
  }
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  if {$x1 - $x0 >= $y1 - $y0} {
    set halves [list [list $x0 $y0 $cx $y1] [list $cx $y0 $x1 $y1]]
  } else {
    set halves [list [list $x0 $y0 $x1 $cy] [list $x0 $cy $x1 $y1]]
  }
  foreach half $halves {
    lassign $half hx0 hy0 hx1 hy1
    set end [list [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}]]
    if {$levels == 1} {
      set end [sink_centre $hx0 $hy0 $hx1 $hy1 $end]
    }

    # Stand a branch point whose branches run upright in a column free of macros
    # The macros close Metal2 to Metal4 and Metal5 runs east-west only, so an upright H-tree wire over a bank row was
    # routed round the row's end: on run K4b's extraction such wires read 0.05 to 0.09 ns where the placement
    # estimate, which the balancing works on, read 0.02 ns, and their branches came out late.
    if {$levels > 1 && $hy1 - $hy0 > $hx1 - $hx0} {
      set quarter [expr {($hy1 - $hy0) / 4}]
      lset end 0 [clear_column [lindex $end 0] [expr {$hy0 + $quarter}] [expr {$hy1 - $quarter}] $hx0 $hx1]
    }
    set child [wire {*}[center [[$net getFirstOutput] getInst]] {*}$end $net]
    htree $hx0 $hy0 $hx1 $hy1 [expr {$levels - 1}] $child
  }
}

# The centre of the sinks in a region, or the given point where it holds none
# A region's middle often falls on a bank, and the nearest free spot could then lie in the channel beyond the bank
# row from the region's sinks: in run C1 the tap of bank[8]'s region stood 446 um from its clock pin, across a bank
# row, and the branch crossed that row three times. The tap goes where its sinks are instead.
proc trunk::sink_centre {x0 y0 x1 y1 fallback} {
  variable sink_points
  set xs {}
  set ys {}
  foreach point $sink_points {
    lassign $point x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return $fallback
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Where a sink pin stands: the pin itself where it has a shape, a macro's clock pin on its edge included
proc trunk::point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [center [$iterm getInst]]
}

# The region (leaf index) that holds a point
proc trunk::leaf_of {x y} {
  variable leaves
  set index 0
  foreach leaf $leaves {
    lassign $leaf x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  error "clock_trunk: no region holds ($x, $y)"
}

proc trunk::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build it all on the named clock
proc trunk::build {clock} {
  variable block
  variable dbu
  variable leaves
  variable nets
  collect_obstacles
  set port_net [$block findNet $clock]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
  }
  # Note where the sinks stand, the registers behind each clock gate in place of the gate
  variable sink_points {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load getIoType] ne "OUTPUT"} {
          lappend sink_points [point_of $load]
        }
      }
    } else {
      lappend sink_points [point_of $iterm]
    }
  }
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2}]

  # Trunk: a buffer at the pin, then north and east to the middle
  set net [add_buffer [$pin_box xCenter] [expr {[$pin_box yMax] + round(4 * $dbu)}] $port_net]
  set net [wire [$pin_box xCenter] [$pin_box yMax] $cx $cy $net]
  set trunk_buffers [llength $nets]
  htree [$core xMin] [$core yMin] [$core xMax] [$core yMax] $::env(CTS_H_LEVELS) $net
  puts "clock_trunk: $trunk_buffers trunk buffers, [expr {[llength $nets] - $trunk_buffers}] H-tree buffers,\
    [llength $leaves] taps"

  # Copy each clock gate once for each region that holds its registers, then move every sink to its region's tap
  set gated {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK] || ![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set out_net [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach load [$out_net getITerms] {
      if {[$load getIoType] eq "OUTPUT"} {
        continue
      }
      dict lappend groups [leaf_of {*}[center [$load getInst]]] $load
    }
    set first 1
    foreach leaf [lsort -integer [dict keys $groups]] {
      set loads [dict get $groups $leaf]
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [center [$load getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {$first} {
        set gate $inst
        set gate_net $out_net
        set first 0
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_r$leaf"]
        foreach pin {GATE SCE} {
          set input [[$inst findITerm $pin] getNet]
          if {$input ne "NULL"} {
            [$gate findITerm $pin] connect $input
          }
        }
        set gate_net [odb::dbNet_create $block "[$out_net getName]_r$leaf"]
        $gate_net setSigType CLOCK
        [$gate findITerm GCLK] connect $gate_net
        foreach load $loads {
          $load disconnect
          $load connect $gate_net
        }
        lappend sinks [$gate findITerm CLK]
      }
      lassign [free_point $x $y] x y
      $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
      $gate setPlacementStatus PLACED
      lappend gated $gate_net
    }
  }
  set tap_nets {}
  set gate_loads [dict create]
  foreach iterm $sinks {
    set leaf [leaf_of {*}[point_of $iterm]]
    set tap [lindex $leaves $leaf 4]
    $iterm disconnect
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend gate_loads $leaf $iterm
      continue
    }
    $iterm connect $tap
  }

  # Clock the gates of each region from buffers of their own beside its tap
  # On the tap's own net the builder put two of its levels ahead of each gate, and the gated registers, three or
  # four levels below their gate, set the clock's latest arrival that every other branch was then delayed to. The
  # gate buffers stand at the tap and take its input, so a gate is clocked one buffer below the H-tree.
  set gate_buffers 0
  dict for {leaf loads} $gate_loads {
    set tap_driver [[[lindex $leaves $leaf 4] getFirstOutput] getInst]
    set input_net [[$tap_driver findITerm A] getNet]
    lassign [center $tap_driver] x y
    set points [lmap iterm $loads {list {*}[point_of $iterm] $iterm}]
    foreach part [halve_loads $points $::env(CLOCK_FANOUT_LIMIT)] {
      set net [add_buffer $x $y $input_net clk_trunk_gates_$gate_buffers]
      incr gate_buffers
      foreach point $part {
        [lindex $point 2] connect $net
      }
    }
  }
  # Drop the taps that received no sink, and the buffers that then drive nothing
  set used {}
  foreach leaf $leaves {
    set tap [lindex $leaf 4]
    if {[llength [$tap getITerms]] > 1} {
      lappend tap_nets $tap
    }
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clk_trunk_* [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {[llength [$out getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set changed 1
      }
    }
  }
  puts "clock_trunk: [llength $tap_nets] taps with sinks, $removed unused buffers removed,\
    [llength $gated] gated nets after copying the clock gates, $gate_buffers gate buffers"
  return [concat $tap_nets $gated]
}
