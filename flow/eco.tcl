# Timing ECO on the routed database
# Reads the routed database ECO_INPUT with its own extraction ECO_SPEF at the slow and fast corners
# (flow/extract.tcl), repairs slew and capacitance, setup and then hold on those parasitics, legalizes only the new
# and resized cells, and routes again only the nets whose pins changed or moved; it writes ECO_OUTPUT. The repairs
# after the tree and at the global route work on estimates; this stage sees the routed wires, detours over the macros
# included. The clock trunk's nets are held through the route (flow/hold_nets.tcl).
set_thread_count $::env(ROUTE_THREADS)
set out_dir $::env(FLOW_DIR)
set eco_round $::env(ECO_ROUND)
source flow/macro_routing.tcl
source flow/wire_rc.tcl
source flow/hold_nets.tcl
source flow/spare_reach.tcl
source flow/macro_outputs.tcl
source flow/prio_branch.tcl
read_db $::env(ECO_INPUT)
source flow/views.tcl
source flow/antennas.tcl
read_views {slow fast}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_estimate {slow fast}
set block [ord::get_db_block]
file mkdir $out_dir/reports

# Take the diodes off nets that only they take past the fanout limit
# Sign-off counts a diode as capacitance but not as a load under the fanout limit, while the design repair counts it:
# on run K1's routed layout each of the 15 nets over the limit was over only through its diodes, and buffering them
# took setup on the extraction from -0.73 to -1.33 ns. The diodes stay placed and go back on their nets for the route.
set detached_diodes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
        lappend diodes $iterm
      }
    }
  }
  if {$loads > $::env(CLOCK_FANOUT_LIMIT) && $loads - [llength $diodes] <= $::env(CLOCK_FANOUT_LIMIT)} {
    foreach iterm $diodes {
      $iterm disconnect
      lappend detached_diodes [list $iterm [$net getName]]
    }
  }
}
puts "eco: round $eco_round, [llength $detached_diodes] diodes off their nets for the repairs"
proc reconnect_diodes {nets} {
  set kept {}
  foreach pair $::detached_diodes {
    lassign $pair iterm name
    if {$nets eq "all" || [dict exists $nets $name]} {
      $iterm connect [[ord::get_db_block] findNet $name]
    } else {
      lappend kept $pair
    }
  }
  set ::detached_diodes $kept
}

# Open an incremental global route, as the previous stage left it
# The first round estimates from the global route's guides, so that a net that its rebuffering makes gets a wire;
# every net is then annotated with its extracted parasitics. The later rounds' inputs carry the guides of the first
# round's incremental route, which miss pins that the first round moved (run K4's second round stopped on RSZ-0074,
# net3725: found route to 2 pins, expected 3), and they only size cells, so they make no estimate at all: the
# repair then keeps every net's extracted parasitics. With a placement estimate, each net that the sizing touched
# was estimated again from the placement, which drops the routed detours: run K5's second round read the stall path
# at +0.09 ns after sizing, and sign-off's extraction of the routed result read it at -0.15 ns on the same
# libraries, while the same sizing without the estimate read +0.08 ns on the unchanged wires.
set_route_capacity
remove_fillers
global_route -start_incremental
if {$eco_round == 1} {
  estimate_parasitics -global_routing
}
set spef $::env(ECO_SPEF)
read_spef -corner slow [file rootname $spef]_slow.spef
read_spef -corner fast [file rootname $spef]_fast.spef

proc report_state {when} {
  puts "eco: round $::eco_round, $when, extracted parasitics"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_state before

# Nets whose extracted network is split
# The extraction builds a net's resistance network from its routed wire, and a Metal2 branch that starts on the side
# of another Metal2 wire of the net can get a node of its own, apart from the driver: sign-off then finds the net's
# parasitics partial, although the route is legal and connected. Such a net loses its wire in this round and is
# routed again, in another shape.
proc split_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set nets {}
  set partial 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
    } elseif {[regexp {^Found } $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S.*)$} $line -> name]} {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
      lappend nets [$net getName]
    }
  }
  return [lsort -unique $nets]
}
set split_nets [split_nets]
puts "eco: round $eco_round, [llength $split_nets] nets with a split extracted network: $split_nets"

# The clock trunk's nets keep their buffers and wires
set rule_nets [rule_nets]
set rule_sta_nets [lmap net $rule_nets {get_nets [$net getName]}]
set_dont_touch $rule_sta_nets

# Note each instance's cell and place, and each net's pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
  }
  return $pins
}

set cells_before [snapshot]
set pins_before [net_pins]

# Legalize only the new and resized cells
# Every cell that kept its cell type and place is locked while the placer runs, but for those beside a new or resized
# cell (below), so that the routed wires stay valid for it. Cells beyond the spares' reach are then pulled in, as at
# the earlier stages.
# A new or resized cell is timed by the repair at the place it was given. Where its row has no room and every other
# cell is locked, the legalizer moves it to the nearest gap, which in a crowded spot lies tens of um off, and its
# wires then lose what the repair gained. So the unchanged cells within ECO_SHIFT_REACH um of a new or resized cell,
# in its row and the rows beside it, stay free to shift aside; cells on a clock net, spares and cells held from the
# repairs stay locked. Each cell that shifts counts as moved, and its nets are routed again. The largest move of a new
# or resized cell is reported.
proc legalize_new {} {
  global cells_before
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($::env(ECO_SHIFT_REACH) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
    lappend changed [list $inst [$inst getLocation]]
  }
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lrange [dict get $cells_before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set shift [expr {![string match spare_* $name] && ![$inst isDoNotTouch]}]
    if {$shift} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set shift 0
          break
        }
      }
    }
    if {$shift} {
      set shift 0
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set shift 1
          break
        }
      }
    }
    if {$shift} {
      incr free
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The new cells take the padding of the earlier stages (flow/spare_reach.tcl)
  set_cell_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set largest 0
  set largest_name none
  foreach pair $changed {
    lassign $pair inst before
    lassign $before x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$move > $largest} {
      set largest $move
      set largest_name [$inst getName]
    }
  }
  puts "eco: round $::eco_round, [llength $changed] new or resized cells legalized with $free cells free beside them;\
    largest move [format %.2f $largest] um ($largest_name)"

  # Pull stray cells in, old ones too
  # The global route's last pull can leave a cell in a crowded corner beyond the reach (run K2: three cells moved in
  # its fifth and last round), and a locked cell cannot move, so the locks go first. A cell that moves is noted as
  # moved below and its nets are routed again.
  pull_into_spare_reach eco
}

# Repair
# Slew and capacitance first, then setup at the slow corner, then hold at both corners with scan_en left free so
# that the shift paths keep their hold too, all in the one incremental global route. The setup repair removes no
# buffers: merging two nets that the design repair had just made stopped the global route on GRT-0013, and closing
# and opening the incremental route between the repairs left a resized cell's net half routed (RSZ-0074).
set index [expr {$eco_round - 1}]
repair_design -slew_margin [lindex $::env(ECO_SLEW_MARGINS) $index] -cap_margin [lindex $::env(ECO_CAP_MARGINS) $index]
buffer_macro_outputs $::env(MACRO_OUTPUT_BUFFER)
if {$eco_round == 1} {
  buffer_prio_branch ctrl_prio {u_fetch.*} $::env(PRIO_BRANCH_BUFFER)
}
report_state "after the design repair"

# Keep the later rounds' setup repair to sizing
# Rebuffering builds its trees from the global routes, and the later rounds' guides miss pins that the first round
# moved: run K5's second round stopped here on RSZ-0074 (net4300: found route to 1 pins, expected 3). A pin swap or a
# clone would leave a net whose extracted parasitics no longer match its pins, so those moves are left out too.
set setup_moves [expr {$eco_round == 1 ? {} : {-skip_buffering -skip_pin_swap -skip_gate_cloning}}]
repair_timing -setup -setup_margin [lindex $::env(ECO_SETUP_MARGINS) $index] -skip_buffer_removal {*}$setup_moves
report_state "after the setup repair"

# Give each chain's scan input a port buffer
# The chains are stitched after the ports are buffered, so a scan input drives its first flip-flop straight from the
# pin, and with the ports' own nets held below, hold on that flip-flop could not be repaired. The buffers go in after
# the design repair, since inserting one before it stopped on a floating-point exception in the placer's
# legalization of the new cell.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"
      || ![llength [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? 1 : [continue]}}]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  set name [$bterm getName]
  regsub -all {[^A-Za-z0-9]} $name _ label
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name ${label}_buffer \
    -net_name ${label}_buffered -location [list $x $y]
  puts "eco: round $eco_round, port buffer on $name"
}

# The input ports' own nets are held, so that a delay cell never stands between a port and its port buffer.
set port_nets [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  get_nets [[$bterm getNet] getName]
}]
set_dont_touch $port_nets
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [lindex $::env(ECO_HOLD_MARGINS) $index]
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $port_nets
report_state "after the hold repair"
legalize_new
global_connect

# Check legality without the padding
# The padding serves the legalizations only. The detailed route's antenna diodes were placed without it and may stand
# in a neighbour's padding site, which is legal but fails a padding check (run W2: 79 cells).
proc clear_cell_padding {} {
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters $::env(PADDED_MASTERS) -left 0 -right 0
}
clear_cell_padding
check_placement -verbose

# Route the changed nets
# Run K2's first ECO round kept two violations from its seventh pass to its 43rd, its passes growing to 8 minutes on
# one core, so the route stops after ECO_ROUTE_ITERATIONS passes. Run K3 tried routing again, from their guides, the
# nets that the last violations named (1 net), and then those of the cells within 2 um of them (22 nets): the count
# went from 2 to 4 and then to 6, in 22 more minutes, so the violations left stay for the next round or the record.
proc route_eco {} {
  detailed_route -output_drc $::out_dir/reports/eco${::eco_round}_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}

# Violations of a route report, each as {sources box}, the box in database units
proc route_violations {report} {
  set dbu [[ord::get_db_block] getDefUnits]
  set violations {}
  if {![file exists $report]} {
    return $violations
  }
  set handle [open $report]
  set sources {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> found]} {
      set sources [regexp -all -inline {\S+} $found]
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line \
                 -> x0 y0 x1 y1]} {
      lappend violations [list $sources [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
  }
  close $handle
  return $violations
}

# Move the cells whose pin a held wire covers
# Runs K2 and K3 ended their ECO routes on the same two shorts, and run K4's first round too: net9351 at the pin B1 of
# u_fetch.cell_5413 against the Metal2 wire of the trunk net clk_trunk_69_net, whose global route runs 240 um north
# through the crossbar column past the bank array (run record *ECO on run K3's detailed route*). The trunk's wire is
# held as an obstruction, and routing the signal net again from its guides made things worse (run K3), since the pin
# itself lies under the trunk's wire. So each cell with a pin in the box of a violation against an obstruction moves
# out: a placement blockage covers the box, widened by the cell's width on each side and by two rows above and below,
# the cell is legalized with every other cell locked, the blockage goes again, and the cell's nets lose their wires
# for the route that follows. Returns the number of cells moved.
proc clear_blocked_pins {report} {
  set block [ord::get_db_block]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set moves [dict create]
  foreach violation [route_violations $report] {
    lassign $violation sources box
    if {[lsearch -exact $sources obstruction:] < 0} {
      continue
    }
    lassign $box x0 y0 x1 y1
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name] || [set net [$block findNet $name]] eq "NULL"
          || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [$iterm getBBox]
        if {[[$inst getMaster] isBlock] || [$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0
            || [$pin yMin] > $y1} {
          continue
        }
        set width [[$inst getMaster] getWidth]
        dict set moves [$inst getName] [list $inst [expr {$x0 - $width}] [expr {$y0 - 2 * $row_height}] \
          [expr {$x1 + $width}] [expr {$y1 + 2 * $row_height}]]
      }
    }
  }
  if {![dict size $moves]} {
    return 0
  }
  global_route -start_incremental
  set blockages {}
  dict for {name move} $moves {
    lassign $move inst bx0 by0 bx1 by1
    lappend blockages [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
    $inst setPlacementStatus PLACED
    puts "eco: round $::eco_round, $name moved off the held wire at\
      [format %.2f,%.2f [expr {($bx0 + $bx1) / 2.0 / [$block getDefUnits]}] [expr {($by0 + $by1) / 2.0 / [$block getDefUnits]}]]"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moves [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  dict for {name move} $moves {
    foreach iterm [[lindex $move 0] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  return [dict size $moves]
}

# Route again the nets whose pins changed or whose cells moved or changed
set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } elseif {[dict get $cells_before $name] ne $now} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $split_nets {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: round $eco_round, $new_cells new cells, $changed_cells cells resized or moved,\
  [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
    error "eco: the repairs changed the clock trunk's net $name"
  }
}
# A rerouted net takes its diodes back before its global route, every other net after it, so that the global route
# notes no change on the others
reconnect_diodes $touched
global_route -end_incremental -allow_congestion
reconnect_diodes all
if {[dict size $touched]} {
  unset_dont_touch $rule_sta_nets
  hold_nets $rule_nets
  route_eco

  # Antennas on the new routes, as after the detailed route
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    set broken [check_antennas]
    puts "eco: $broken nets break an antenna rule before round $round"
    if {!$broken} {
      break
    }
    repair_antennas_routed $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 10
    route_eco
  }
  release_nets
} else {
  puts "eco: round $eco_round changed nothing, no route"
}

# Clear the pins that the held wires cover, from this round's route or else the previous round's
set report $out_dir/reports/eco${eco_round}_drc.rpt
if {![dict size $touched]} {
  set report $out_dir/reports/eco[expr {$eco_round - 1}]_drc.rpt
}
if {[clear_blocked_pins $report]} {
  unset_dont_touch $rule_sta_nets
  hold_nets $rule_nets
  route_eco
  release_nets
}
# Fill, in the last round under the reach blockages too
# The spare stage blocks the row stretches that no group reaches, and the filler placer leaves a blocked stretch
# empty. Stretches of one to six sites between fill cells then broke NWell spacing (5.1.NW.b, 27 places) and the
# pSD area rule (pSD.k, 3 places) in run K6's sign-off DRC. The last round removes the one-row hard blockages before
# its fill, so that the fill closes every gap; the taller blockages of the floorplan stay, and an earlier round keeps
# them all for the next round's legalization.
if {$eco_round == [llength $::env(ECO_SETUP_MARGINS)]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set removed 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] getDY] == $row_height} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "eco: round $eco_round, $removed one-row blockages removed before the fill"
}
filler_placement $::env(FILL_CELLS)
global_connect
clear_cell_padding
check_placement -verbose
check_antennas -report_file $out_dir/reports/eco${eco_round}_antennas.rpt

# Save the patched database
set output $::env(ECO_OUTPUT)
write_db $output.tmp
file rename -force $output.tmp $output
puts "eco: wrote $output"
