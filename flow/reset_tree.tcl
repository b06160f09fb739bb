# Reset distribution trees
# Each reset net reaches thousands of flip-flops across the die from its synchronizer at the southwest corner. Left
# to the fanout repair, it became one net of single-strength buffer chains ten levels deep, 7.2 ns from the
# synchronizer to the farthest lane register (run G3, recovery -0.075 ns on its global route; -2.04 ns at sign-off
# in run D1). The tree is planned instead: the loads are halved at the middle of their box's longer side until each
# part is within the fanout limit, each part gets a buffer at its centre, and the buffers are grouped again the same way
# until one root buffer beside the driver takes the top parts. The repairs after placement then add repeaters only
# on the upper levels' long nets.
source flow/halve_loads.tcl

namespace eval reset_tree {}

# Put a buffer at a point (dbu) and move the given loads onto the net it drives
proc reset_tree::add_buffer {cell name loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Build the tree of one net
proc reset_tree::build {net limit leaf_cell upper_cell root_cell} {
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  set base [string map {. _ [ _ ] _ \\ {}} [$net getName]]
  set level 0
  set added 0
  while {[llength $loads] > $limit} {
    set cell [expr {$level ? $upper_cell : $leaf_cell}]
    set upper {}
    set part_index 0
    # A leaf keeps one place free for the spare flip-flop nearby, which joins a leaf below the fanout limit
    foreach part [halve_loads $loads [expr {$level ? $limit : $limit - 1}] middle] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]))}]
      set buffer [add_buffer $cell reset_tree_${base}_${level}_$part_index $part $x $y]
      lappend upper [list $x $y [$buffer findITerm A]]
      incr part_index
      incr added
    }
    set loads $upper
    incr level
  }
  # The root buffer stands beside the driver and takes the top parts
  lassign [[$driver getInst] getLocation] x y
  set root [add_buffer $root_cell reset_tree_${base}_root $loads $x $y]
  [$root findITerm A] connect $net
  incr added
  puts "reset_tree: [$net getName] gets $added buffers on [expr {$level + 1}] levels"
}

# Build a tree for each net that drives more than min_loads asynchronous clear pins
proc reset_tree::build_all {min_loads limit leaf_cell upper_cell root_cell} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set clears 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr clears
      }
    }
    if {$clears > $min_loads} {
      lappend nets $net
    }
  }
  foreach net $nets {
    reset_tree::build $net $limit $leaf_cell $upper_cell $root_cell
  }
  return [llength $nets]
}
