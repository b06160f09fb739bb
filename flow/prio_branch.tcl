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
  set name [string map {\\ {}} [$out getName]]
  insert_buffer -net $name -buffer_cell $cell -buffer_name prio_branch -net_name prio_branch_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set branch [[[$block findNet $name] getFirstOutput] getInst]
  puts [format "prio_branch: %s (%s at %.0f, %.0f um) feeds only %s through %d loads; %s (%s) at %.0f, %.0f um" \
    [$top getName] [[$top getMaster] getName] [expr {$top_x / double($dbu)}] [expr {$top_y / double($dbu)}] \
    $pattern [llength $loads] [$branch getName] $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  # insert_buffer appends a number to the names that it is given, and the new buffer drives the net that it is given
  return $branch
}
