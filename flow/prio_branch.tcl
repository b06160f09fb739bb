# Branch buffer of the priority net at the arbiter
# Revision B alternates the conflict priority through a toggle flip-flop, and its metal-only ECO puts the leader mux
# on the priority net at the input of the last buffer before the net branches into the fetch unit's arbiter, with
# the toggle beside it (flow/revb_eco.tcl). The toggle's next state needs the conflict, which the compare resolves
# late in the cycle beside the arbiter. On run K6's layout the priority net's only branch point that fed the arbiter
# alone was a wire buffer that the placement repair had put half way from the register, about 1,050 um west of the
# arbiter's loads, and the conflict's copy took 1,830 um to reach it: revision B missed setup by 1.895 ns at the
# toggle (run record *Revision B timing*). This first ECO round therefore gives the net a buffer of its own where it
# reaches the arbiter: the first buffer of the net's tree whose loads all lie in the fetch unit (through buffers,
# antenna diodes aside) keeps its place, and its whole output net moves to a new buffer at the point of its loads'
# bounding box nearest to it, which then drives them. The new buffer stays a buffer, so revision B finds it by the
# same rule.
proc prio_tree_loads {net pattern} {
  # Returns 1 when every load below the net, through buffers, is an instance matching the pattern
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(ANTENNA_CELL)} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      if {![prio_tree_loads [[$inst findITerm X] getNet] $pattern]} {
        return 0
      }
    } elseif {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 0
    }
  }
  return 1
}

proc box_center {box axis} {
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Nearest spare MUX2 with a free output
# Revision B's leader mux drives the branch buffer's input, and on run K6's layout the nearest spare MUX2 whose
# output other nets' Metal2 left room for a via stood 213 um from the branch point, so its output net cost revision
# B 0.78 ns on the path from CTRL.PRIO to the bank addresses (run record *Revision B timing*). The branch buffer
# therefore goes beside the nearest MUX2 within 300 um whose output has no other Metal2 within one spacing, and the
# ECO's routes then keep off that output (flow/hold_nets.tcl). Returns the point in database units, the branch
# point itself when no MUX2 qualifies.
proc clear_spare_mux {x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set best {}
  set best_distance [expr {300 * $dbu}]
  dict for {name box} [free_spare_outputs] {
    if {![string match *_mux2 $name]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$distance <= $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "prio_branch: no spare MUX2 within 300 um has a free output"
    return [list $x $y]
  }
  puts [format "prio_branch: %s has a free output %.0f um from the branch point" $best \
    [expr {$best_distance / double($dbu)}]]
  set box [[[ord::get_db_block] findInst $best] getBBox]
  return [list [box_center $box x] [box_center $box y]]
}

proc buffer_prio_branch {net_name pattern cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "prio_branch: no net $net_name"
  }
  # Breadth first from the register's net: the first buffer whose tree feeds only the arbiter
  set queue [list $net]
  set top NULL
  while {[llength $queue] && $top eq "NULL"} {
    set next {}
    foreach candidate $queue {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set below [[$inst findITerm X] getNet]
        if {[prio_tree_loads $below $pattern]} {
          set top $inst
          break
        }
        lappend next $below
      }
      if {$top ne "NULL"} {
        break
      }
    }
    set queue $next
  }
  if {$top eq "NULL"} {
    error "prio_branch: no buffer of $net_name's tree feeds only $pattern"
  }

  # Follow a chain of single buffers down to the branch point
  # Run W2's placement repair left two wire buffers in a row ahead of the arbiter's loads. Revision B's takeover walks
  # down such a chain to its last buffer as well (flow/revb_eco.tcl), so both find the same branch.
  while 1 {
    set below {}
    foreach iterm [[[$top findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
        lappend below [$iterm getInst]
      }
    }
    if {[llength $below] != 1 || ![string match sg13g2_buf_* [[[lindex $below 0] getMaster] getName]]} {
      break
    }
    set top [lindex $below 0]
  }
  set out [[$top findITerm X] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    error "prio_branch: [$top getName] drives [llength $loads] load, no branch to buffer"
  }
  # The point of the loads' bounding box nearest to the buffer that keeps its place
  set xs [lmap iterm $loads {box_center [[$iterm getInst] getBBox] x}]
  set ys [lmap iterm $loads {box_center [[$iterm getInst] getBBox] y}]
  set top_x [box_center [$top getBBox] x]
  set top_y [box_center [$top getBBox] y]
  set x [expr {min(max($top_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($top_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  lassign [clear_spare_mux $x $y] x y
  set name [string map {\\ {}} [$out getName]]
  insert_buffer -net $name -buffer_cell $cell -buffer_name prio_branch -net_name prio_branch_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set branch [[[$block findNet $name] getFirstOutput] getInst]
  puts [format "prio_branch: %s (%s at %.0f, %.0f um) feeds only %s through %d loads; %s (%s) at %.0f, %.0f um" \
    [$top getName] [[$top getMaster] getName] [expr {$top_x / double($dbu)}] [expr {$top_y / double($dbu)}] \
    $pattern [llength $loads] [$branch getName] $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  # Give the far loads a buffer of their own
  # The branch buffer stands beside its spare MUX2, and on run K6's layout its net ran 160 um to the one load on the
  # path to the bank addresses and 1,050 um to the others, whose wire made that load 0.35 ns late. Loads farther
  # than PRIO_BRANCH_REACH from the branch buffer move to a second buffer beside it, so that the net of the near
  # load stays short.
  set reach [expr {$::env(PRIO_BRANCH_REACH) * $dbu}]
  set bx [box_center [$branch getBBox] x]
  set by [box_center [$branch getBBox] y]
  set far {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    if {abs([box_center $box x] - $bx) + abs([box_center $box y] - $by) > $reach} {
      lappend far "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $far] && [llength $far] < [llength $loads]} {
    insert_buffer -load_pins [get_pins $far] -buffer_cell $cell -buffer_name prio_branch_far \
      -net_name prio_branch_far_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "prio_branch: [llength $far] loads beyond $::env(PRIO_BRANCH_REACH) um on a second buffer: $far"
  }

  # insert_buffer appends a number to the names that it is given, and the new buffer drives the net that it is given
  return $branch
}
