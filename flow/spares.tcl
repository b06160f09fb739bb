# Spare cells and scan chains
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/global_place.odb
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Legalize the cells
# The sites are chosen against the cells' final rows, so that detailed placement moves little afterwards.
detailed_placement

# Collect the clk flip-flops that a spare flip-flop can borrow nets from
# A spare flip-flop sits on a clk leaf and joins the reset and scan enable leaves of a nearby clk flip-flop with a
# real reset, taking only leaves below the fanout limit, so the trees need no new buffers.
set clock_net [[$block findBTerm clk] getNet]
set neighbours {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == RESET_B"] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lappend neighbours [list $x $y [$iterm getNet] [[$inst findITerm SCE] getNet]]
}
proc nearest_leaf {x y column} {
  set best NULL
  set best_distance 1e18
  foreach neighbour $::neighbours {
    set net [lindex $neighbour $column]
    set distance [expr {abs([lindex $neighbour 0] - $x) + abs([lindex $neighbour 1] - $y)}]
    if {$distance < $best_distance && [llength [$net getITerms]] <= 8} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
puts "spares: [llength $neighbours] clk flip-flops to borrow reset and scan enable leaves from"

# Collect the macro keep-outs
# A keep-out is the macro and its halo; spare sites stay outside it.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc keep_out_at {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Lay out a hexagonal lattice of sites
# The lattice spacing covers the plane with discs of the reach. A site that falls on a macro moves to the nearest
# edge of its keep-out, where the channel cells are.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set pitch_x [expr {round(sqrt(3.0) * $reach)}]
set pitch_y [expr {round(1.5 * $reach)}]
set core [$block getCoreArea]
set sites {}
set row 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  set start [expr {[$core xMin] + ($row % 2 ? $pitch_x : $pitch_x / 2)}]
  for {set x $start} {$x < [$core xMax] + $pitch_x / 2} {incr x $pitch_x} {
    set x [expr {min($x, [$core xMax] - 1)}]
    set box [keep_out_at $x $y]
    if {$box eq ""} {
      lappend sites [list $x $y]
      continue
    }
    lassign $box x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance moved_x moved_y
    if {$moved_x > [$core xMin] && $moved_x < [$core xMax] && $moved_y > [$core yMin] && $moved_y < [$core yMax] &&
        [keep_out_at $moved_x $moved_y] eq ""} {
      lappend sites [list $moved_x $moved_y]
    }
  }
  incr row
}

# Keep the sites that serve a cell, and add one wherever a cell is out of reach
# Sites are binned by the reach, so a cell looks only at the nine bins around it.
proc bin_of {x y} {
  return [list [expr {int($x / $::reach)}] [expr {int($y / $::reach)}]]
}
set bins [dict create]
foreach site $sites {
  dict lappend bins [bin_of {*}$site] $site
}
set used [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [bin_of $x $y] column line
  set best {}
  set best_distance $reach
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach site [dict get $bins $key] {
        set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
        if {$distance < $best_distance} {
          set best $site
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    set best [list $x $y]
    dict lappend bins [bin_of $x $y] $best
  }
  dict set used $best 1
}
set used [dict keys $used]
puts "spares: [llength $used] sites in use of [llength $sites] lattice sites"

# Place a group of spare cells at a site
# The group is laid out in a row centered on the site. The gates' inputs are tied low, and the flip-flop's data input high; the gates and ties are dont_touch, the
# flip-flop is left free for the clock tree builder.
set kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 tielo sg13g2_tielo
  tiehi sg13g2_tiehi flop sg13g2_sdfrbpq_1}
set group_count 0
set fixed_spares {}
proc place_group {x y} {
  global block db kinds clock_net group_count fixed_spares
  set index $group_count
  set cells [dict create]
  set site_x $x
  foreach {kind master_name} $kinds {
    set x [expr {$x - [[$db findMaster $master_name] getWidth] / 2}]
  }
  foreach {kind master_name} $kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set cells $kind $inst
    incr x [$master getWidth]
  }
  set low [odb::dbNet_create $block "spare_${index}_low"]
  set high [odb::dbNet_create $block "spare_${index}_high"]
  [[dict get $cells tielo] findITerm L_LO] connect $low
  [[dict get $cells tiehi] findITerm L_HI] connect $high
  foreach {kind pin} {nand2 A nand2 B nor2 A nor2 B inv A mux2 A0 mux2 A1 mux2 S} {
    [[dict get $cells $kind] findITerm $pin] connect $low
  }
  set flop [dict get $cells flop]
  [$flop findITerm D] connect $high
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect [nearest_leaf $site_x $y 2]
  [$flop findITerm SCE] connect [nearest_leaf $site_x $y 3]
  dict unset cells flop
  lappend fixed_spares {*}[dict values $cells]
  incr group_count
}

# Find the cells that some spare kind does not reach
proc uncovered_cells {limit} {
  global block kinds
  set bins [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cells [list $x $y]
    if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} {
      dict lappend bins [list $kind {*}[bin_of $x $y]] [list $x $y]
    }
  }
  set far {}
  foreach cell $cells {
    lassign $cell x y
    lassign [bin_of $x $y] column line
    foreach {kind -} $kinds {
      set near 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list $kind [expr {$column + $dx}] [expr {$line + $dy}]]
          if {[dict exists $bins $key]} {
            foreach point [dict get $bins $key] {
              if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $limit} {
                set near 1
                break
              }
            }
          }
        }
      }
      if {!$near} {
        lappend far $cell
        break
      }
    }
  }
  return $far
}

# Place the groups and legalize them
# Legalizing moves a group's cells apart, so every kind is measured again against the looser limit, and any cell
# left out of it gets a group of its own.
set limit [expr {$::env(SPARE_LIMIT) * $dbu}]
foreach site $used {
  place_group {*}$site
}
for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  set far [uncovered_cells $limit]
  puts "spares: $group_count groups, [llength $far] cells out of reach"
  if {![llength $far]} {
    break
  }
  set added {}
  foreach cell $far {
    lassign $cell x y
    set served 0
    foreach site $added {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
        set served 1
        break
      }
    }
    if {!$served} {
      lappend added $cell
      place_group $x $y
    }
  }
}
global_connect
foreach inst $fixed_spares {
  $inst setDoNotTouch 1
}

# Sort the flip-flops into chains by clock
# Chains 0 to 6 take the clk flip-flops in vertical slices, chain 7 the lite_clk ones. Each chain climbs the west half
# of its slice and comes down the east half, so it starts and ends near the scan pins on the south edge.
proc flop_points {pins} {
  set points {}
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  return $points
}
proc chain_order {points} {
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  return [concat [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $points $half end]]]
}
set core_flops [flop_points [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"]]
set lite_flops [flop_points [get_pins -of_objects [all_registers -clock lite_clk -edge_triggered] -filter "name == CLK"]]
set core_chains [expr {$::env(SCAN_CHAINS) - $::env(LITE_CHAINS)}]
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $lite_flops]
set total [expr {[llength $core_flops] + [llength $lite_flops]}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  error "spares: $scan_flops scan flip-flops but $total on clk and lite_clk"
}

# Stitch the chains
# No chain may end on the first stage of a reset synchronizer, whose output must feed only the second stage there.
# The last flip-flop drives the scan_out port buffer in place of the tie cell that held the port low.
set chain 0
foreach order $chains {
  set flops [lmap point $order {lindex $point 0}]
  if {[string match $::env(SYNC_FIRST_STAGE) [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
  puts "spares: chain $chain has [llength $flops] flip-flops"
  incr chain
}

# Save the database
write_db $out_dir/spares.odb.tmp
file rename -force $out_dir/spares.odb.tmp $out_dir/spares.odb
puts "spares: wrote $out_dir/spares.odb"
