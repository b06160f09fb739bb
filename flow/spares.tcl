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

# Collect the placement blockages
# The rows run on under the gap between the bank columns and the strips beside the bank array, which blockages keep
# free of cells.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Collect the row spans
# The rows are cut under the macros and their halos, so a group standing on three spans is clear of every keep-out.
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set origin_x [[$first_row getBBox] xMin]
set origin_y [[$first_row getBBox] yMin]
set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}

# Lay out a group
# The flip-flop takes the middle of three rows and the gates and ties are centered above and below it, so every kind
# stays within 5 um of the flip-flop's center. A site is the lower left corner of the flip-flop.
set kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 tielo sg13g2_tielo
  tiehi sg13g2_tiehi flop sg13g2_sdfrbpq_1}
set group_width [[$db findMaster sg13g2_sdfrbpq_1] getWidth]
set layout {}
set centers {}
foreach names {{nand2 nor2 inv tielo} flop {mux2 tiehi}} line {-1 0 1} {
  set width 0
  foreach kind $names {
    incr width [[$db findMaster [dict get $kinds $kind]] getWidth]
  }
  set x [expr {($group_width - $width) / 2 / $site_width * $site_width}]
  foreach kind $names {
    set master [$db findMaster [dict get $kinds $kind]]
    lappend layout [list $kind $master $x $line]
    lappend centers [expr {$x + [$master getWidth] / 2.0}] [expr {($line + 0.5) * $row_height}]
    incr x [$master getWidth]
  }
}
set flop_x [expr {$group_width / 2.0}]
set flop_y [expr {$row_height / 2.0}]
set spread 0.0
foreach {x y} $centers {
  set spread [expr {max($spread, hypot($x - $flop_x, $y - $flop_y))}]
}
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set inner [expr {$reach - $spread}]
puts [format "spares: every kind within %.1f um of the flip-flop's center" [expr {$spread / $dbu}]]

# Find the points a site serves
# A site serves a point when every kind of its group lies within the reach.
proc bin_of {x y} {
  return [list [expr {int($x / $::reach)}] [expr {int($y / $::reach)}]]
}
proc bin_keys {x y} {
  lassign [bin_of $x $y] column line
  set keys {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      lappend keys [list [expr {$column + $dx}] [expr {$line + $dy}]]
    }
  }
  return $keys
}
proc served_by {x y} {
  global point_x point_y point_bins reach inner flop_x flop_y
  set center_x [expr {$x + $flop_x}]
  set center_y [expr {$y + $flop_y}]
  set served {}
  foreach key [bin_keys $center_x $center_y] {
    if {![dict exists $point_bins $key]} {
      continue
    }
    foreach index [dict get $point_bins $key] {
      set distance [expr {hypot([lindex $point_x $index] - $center_x, [lindex $point_y $index] - $center_y)}]
      if {$distance > $reach} {
        continue
      }
      if {$distance > $inner && ![serves $x $y $index]} {
        continue
      }
      lappend served $index
    }
  }
  return $served
}
proc serves {x y index} {
  global point_x point_y centers reach
  set dx [expr {[lindex $point_x $index] - $x}]
  set dy [expr {[lindex $point_y $index] - $y}]
  foreach {center_x center_y} $centers {
    if {hypot($dx - $center_x, $dy - $center_y) > $reach} {
      return 0
    }
  }
  return 1
}

# Check that a group fits at a site
set site_bins [dict create]
proc fits {x y {ignore {}}} {
  global spans row_height group_width site_bins flop_x flop_y blockages
  foreach box $blockages {
    if {$x < [lindex $box 2] && $x + $group_width > [lindex $box 0] &&
        $y - $row_height < [lindex $box 3] && $y + 2 * $row_height > [lindex $box 1]} {
      return 0
    }
  }
  foreach line {-1 0 1} {
    set row_y [expr {$y + $line * $row_height}]
    if {![dict exists $spans $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $spans $row_y] {
      if {$x >= [lindex $span 0] && $x + $group_width <= [lindex $span 1]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  foreach key [bin_keys [expr {$x + $flop_x}] [expr {$y + $flop_y}]] {
    if {![dict exists $site_bins $key]} {
      continue
    }
    foreach site [dict get $site_bins $key] {
      if {$site ni $ignore && abs([lindex $site 0] - $x) < $group_width &&
          abs([lindex $site 1] - $y) < 3 * $row_height} {
        return 0
      }
    }
  }
  return 1
}
proc add_site {site} {
  dict lappend ::site_bins [bin_of [expr {[lindex $site 0] + $::flop_x}] [expr {[lindex $site 1] + $::flop_y}]] $site
}
proc remove_site {site} {
  set key [bin_of [expr {[lindex $site 0] + $::flop_x}] [expr {[lindex $site 1] + $::flop_y}]]
  set sites [dict get $::site_bins $key]
  dict set ::site_bins $key [lreplace $sites [lsearch -exact $sites $site] [lsearch -exact $sites $site]]
}

# Find the best site for a point
# The candidates lie on a grid of 16 sites by 2 rows. Every third one is tried first and then the grid around the
# best of those, and the site serving the most uncovered points wins.
set step_x [expr {16 * $site_width}]
set step_y [expr {2 * $row_height}]
proc best_site {index} {
  global point_x point_y covered reach flop_x flop_y step_x step_y origin_x origin_y
  set low_x [expr {[lindex $point_x $index] - $reach - $flop_x}]
  set low_y [expr {[lindex $point_y $index] - $reach - $flop_y}]
  set columns [expr {int(2 * $reach / $step_x) + 2}]
  set lines [expr {int(2 * $reach / $step_y) + 2}]
  set first_column [expr {int(floor(($low_x - $origin_x) / $step_x))}]
  set first_line [expr {int(floor(($low_y - $origin_y) / $step_y))}]
  set candidates {}
  for {set column 0} {$column <= $columns} {incr column 3} {
    for {set line 0} {$line <= $lines} {incr line 3} {
      lappend candidates [expr {$first_column + $column}] [expr {$first_line + $line}]
    }
  }
  set best {}
  set best_gain 0
  foreach pass {coarse fine} {
    if {$pass eq "fine"} {
      if {[llength $best]} {
        lassign $best best_column best_line
        set radius 2
      } else {
        set best_column [expr {$first_column + $columns / 2}]
        set best_line [expr {$first_line + $lines / 2}]
        set radius [expr {max($columns, $lines) / 2 + 1}]
      }
      set candidates {}
      for {set column -$radius} {$column <= $radius} {incr column} {
        for {set line -$radius} {$line <= $radius} {incr line} {
          lappend candidates [expr {$best_column + $column}] [expr {$best_line + $line}]
        }
      }
    }
    foreach {column line} $candidates {
      set x [expr {$origin_x + $column * $step_x}]
      set y [expr {$origin_y + $line * $step_y}]
      if {![serves $x $y $index] || ![fits $x $y]} {
        continue
      }
      set gain 0
      foreach served [served_by $x $y] {
        if {![lindex $covered $served]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best [list $column $line]
        set best_gain $gain
      }
    }
  }
  if {![llength $best]} {
    error [format "spares: no site for the cell at %.1f %.1f um" \
      [expr {[lindex $point_x $index] / $::dbu}] [expr {[lindex $point_y $index] / $::dbu}]]
  }
  lassign $best column line
  return [list [expr {$origin_x + $column * $step_x}] [expr {$origin_y + $line * $step_y}]]
}

# Find a site that serves a set of points
proc site_for {points ignore} {
  global point_x point_y reach flop_x flop_y origin_x origin_y site_width row_height
  set xs [lmap point $points {lindex $point_x $point}]
  set ys [lmap point $points {lindex $point_y $point}]
  set low_x [expr {[tcl::mathfunc::max {*}$xs] - $reach - $flop_x}]
  set high_x [expr {[tcl::mathfunc::min {*}$xs] + $reach - $flop_x}]
  set low_y [expr {[tcl::mathfunc::max {*}$ys] - $reach - $flop_y}]
  set high_y [expr {[tcl::mathfunc::min {*}$ys] + $reach - $flop_y}]
  set step [expr {4 * $site_width}]
  set first_x [expr {$origin_x + int(ceil(($low_x - $origin_x) / $step)) * $step}]
  for {set y [expr {$origin_y + int(ceil(($low_y - $origin_y) / $row_height)) * $row_height}]} {$y <= $high_y} \
      {incr y $row_height} {
    for {set x $first_x} {$x <= $high_x} {incr x $step} {
      set all 1
      foreach point $points {
        if {![serves $x $y $point]} {
          set all 0
          break
        }
      }
      if {$all && [fits $x $y $ignore]} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# Count the sites serving each point
proc release {site} {
  global counts served
  set freed {}
  foreach point [dict get $served $site] {
    set count [expr {[lindex $counts $point] - 1}]
    lset counts $point $count
    if {!$count} {
      lappend freed $point
    }
  }
  return $freed
}
proc hold {site} {
  global counts served
  foreach point [dict get $served $site] {
    lset counts $point [expr {[lindex $counts $point] + 1}]
  }
}
proc claim {site} {
  global served
  add_site $site
  dict set served $site [served_by {*}$site]
  hold $site
}
proc drop {site} {
  global served
  dict unset served $site
  remove_site $site
}

# Move neighbours to take over the points only a site serves
# Each point goes to the nearest neighbour, which must still serve the points that only it serves.
proc take_over {site others own} {
  global point_x point_y served flop_x flop_y
  set needs [dict create]
  foreach other $others {
    dict set needs $other {}
  }
  foreach point $own {
    set nearest {}
    set nearest_distance 1e18
    foreach other $others {
      set distance [expr {hypot([lindex $point_x $point] - [lindex $other 0] - $flop_x,
        [lindex $point_y $point] - [lindex $other 1] - $flop_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    dict lappend needs $nearest $point
  }
  foreach other $others {
    dict lappend needs $other {*}[release $other]
  }
  set ignore [concat [list $site] $others]
  set targets {}
  foreach other $others {
    set need [dict get $needs $other]
    set target [expr {[llength $need] ? [site_for $need $ignore] : $other}]
    if {![llength $target]} {
      break
    }
    add_site $target
    lappend targets $target
  }
  foreach target $targets {
    remove_site $target
  }
  if {[llength $targets] < [llength $others]} {
    foreach other $others {
      hold $other
    }
    return 0
  }
  foreach other $others {
    drop $other
  }
  foreach target $targets {
    claim $target
  }
  return 1
}

# Cover a set of points with sites
# The points are swept from west to east, and the first one left uncovered gets the best site that serves it.
# Then every site that one or two moved neighbours can take over is dropped, starting with the sites that serve
# the fewest points alone.
proc cover {points} {
  global point_x point_y point_bins covered counts served reach
  set point_x {}
  set point_y {}
  set point_bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend point_bins [bin_of $x $y] [llength $point_x]
    lappend point_x $x
    lappend point_y $y
  }
  set covered [lrepeat [llength $point_x] 0]
  set counts [lrepeat [llength $point_x] 0]
  set served [dict create]

  # Sweep the points
  set order {}
  foreach x $point_x {
    lappend order [list $x [llength $order]]
  }
  foreach entry [lsort -integer -index 0 $order] {
    set index [lindex $entry 1]
    if {[lindex $covered $index]} {
      continue
    }
    set site [best_site $index]
    claim $site
    foreach point [dict get $served $site] {
      lset covered $point 1
    }
  }
  puts "spares: [dict size $served] sites cover [llength $point_x] cells"

  # Drop the sites that neighbours can take over
  for {set pass 0} {$pass < 3} {incr pass} {
    set ranked {}
    dict for {site points} $served {
      set own 0
      foreach point $points {
        if {[lindex $counts $point] == 1} {
          incr own
        }
      }
      lappend ranked [list $own $site]
    }
    set dropped 0
    foreach entry [lsort -integer -index 0 $ranked] {
      set site [lindex $entry 1]
      if {![dict exists $served $site]} {
        continue
      }
      set own [release $site]
      set neighbours {}
      dict for {other -} $served {
        set distance [expr {hypot([lindex $other 0] - [lindex $site 0], [lindex $other 1] - [lindex $site 1])}]
        if {$other ne $site && $distance < 2 * $reach} {
          lappend neighbours [list $distance $other]
        }
      }
      set neighbours [lmap entry [lrange [lsort -real -index 0 $neighbours] 0 7] {lindex $entry 1}]
      set taken [expr {![llength $own]}]
      foreach other $neighbours {
        if {$taken} {
          break
        }
        set taken [take_over $site [list $other] $own]
      }
      foreach first $neighbours {
        foreach second [lrange $neighbours [lsearch -exact $neighbours $first]+1 end] {
          if {!$taken} {
            set taken [take_over $site [list $first $second] $own]
          }
        }
      }
      if {$taken} {
        drop $site
        incr dropped
      } else {
        hold $site
      }
    }
    puts "spares: [dict size $served] sites after dropping $dropped"
    if {!$dropped} {
      break
    }
  }
  return [dict keys $served]
}

# Place a group of spare cells at a site
# The gates' inputs are tied low, and the flip-flop's data input high; the gates and ties are dont_touch, the
# flip-flop is left free for the clock tree builder. The cells stay FIRM while the spare stage legalizes, so that
# they keep the positions the sites were chosen for.
set group_count 0
set spare_insts {}
set fixed_spares {}
proc place_group {x y} {
  global block layout orients row_height clock_net group_count spare_insts fixed_spares flop_x flop_y
  set index $group_count
  set cells [dict create]
  foreach cell $layout {
    lassign $cell kind master offset line
    set row_y [expr {$y + $line * $row_height}]
    set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    dict set cells $kind $inst
    lappend spare_insts $inst
  }
  set low [odb::dbNet_create $block "spare_${index}_low"]
  set high [odb::dbNet_create $block "spare_${index}_high"]
  [[dict get $cells tielo] findITerm L_LO] connect $low
  [[dict get $cells tiehi] findITerm L_HI] connect $high
  foreach {kind pin} {nand2 A nand2 B nor2 A nor2 B inv A mux2 A0 mux2 A1 mux2 S} {
    [[dict get $cells $kind] findITerm $pin] connect $low
  }
  set flop [dict get $cells flop]
  set center_x [expr {round($x + $flop_x)}]
  set center_y [expr {round($y + $flop_y)}]
  [$flop findITerm D] connect $high
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect [nearest_leaf $center_x $center_y 2]
  [$flop findITerm SCE] connect [nearest_leaf $center_x $center_y 3]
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

# Place the groups and legalize the cells around them
# Legalizing can push a cell past the reach of a group, so every kind is measured again against the looser limit,
# and the cells left out of it are covered by new groups.
set limit [expr {$::env(SPARE_LIMIT) * $dbu}]
set points {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach site [cover $points] {
  place_group {*}$site
}
for {set round 0} {1} {incr round} {
  detailed_placement
  set far [uncovered_cells $limit]
  puts "spares: $group_count groups, [llength $far] cells out of reach"
  if {![llength $far] || $round == 3} {
    break
  }
  foreach site [cover $far] {
    place_group {*}$site
  }
}
global_connect
foreach inst $spare_insts {
  $inst setPlacementStatus PLACED
}
foreach inst $fixed_spares {
  $inst setDoNotTouch 1
}

# Block the row stretches that some kind does not reach
# Later legalizations push cells into crowded corners of the core. In runs K3 and K4b two loader flip-flops ended
# 83 and 87 um from the nearest group in the loader strip's northwest corner, after the spares' pull had moved them
# back in five times. A hard blockage over every stretch of row where a cell's center would lie beyond the reach of
# some kind keeps every later stage from placing a cell there.
set kind_points [dict create]
foreach inst $spare_insts {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} {
    set box [$inst getBBox]
    dict lappend kind_points $kind [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set unreached 0
set unreached_area 0.0
dict for {row_y row_spans} $spans {
  set center_y [expr {$row_y + $row_height / 2.0}]
  set open {}

  # Collect the stretches outside each kind's reach
  dict for {kind points} $kind_points {
    set covered {}
    foreach point $points {
      set dy [expr {abs([lindex $point 1] - $center_y)}]
      if {$dy < $reach} {
        set half [expr {sqrt($reach * $reach - $dy * $dy)}]
        lappend covered [list [expr {[lindex $point 0] - $half}] [expr {[lindex $point 0] + $half}]]
      }
    }
    set covered [lsort -real -index 0 $covered]
    foreach span $row_spans {
      lassign $span left right
      set x $left
      foreach interval $covered {
        lassign $interval from to
        if {$to <= $x} {
          continue
        }
        if {$from >= $right} {
          break
        }
        if {$from > $x} {
          lappend open [list $x $from]
        }
        set x [expr {max($x, $to)}]
      }
      if {$x < $right} {
        lappend open [list $x $right]
      }
    }
  }

  # Merge the stretches and block them, widened to whole sites
  set merged {}
  foreach stretch [lsort -real -index 0 $open] {
    lassign $stretch from to
    if {[llength $merged] && $from <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
    } else {
      lappend merged [list $from $to]
    }
  }
  foreach stretch $merged {
    lassign $stretch from to
    set from [expr {$origin_x + int(floor(($from - $origin_x) / $site_width)) * $site_width}]
    set to [expr {$origin_x + int(ceil(($to - $origin_x) / $site_width)) * $site_width}]
    odb::dbBlockage_create $block $from $row_y $to [expr {$row_y + $row_height}]
    incr unreached
    set unreached_area [expr {$unreached_area + ($to - $from) * $row_height / double($dbu) / $dbu}]
  }
}
puts [format "spares: %d row stretches beyond some kind's reach blocked, %.0f um2" $unreached $unreached_area]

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

# Give each chain's scan input a port buffer
# The ports were buffered before the chains existed, so each scan input would drive its first flip-flop straight from
# the pin. With the input ports' own nets held during the hold repairs, hold on that flip-flop could then not be
# repaired (run K1's global route read -0.16 ns there). No logic stands at the scan inputs' pins on the south edge,
# so no spare group does either: each buffer goes beside the spare flip-flop nearest its pin, which keeps it within
# the spares' reach, and is legalized with the other cells by the detailed placement.
set spare_flops [lmap inst [$block getInsts] {
  expr {[string match spare_*_flop [$inst getName]] ? [$inst getLocation] : [continue]}
}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  set nearest 1e18
  foreach point $spare_flops {
    set distance [expr {hypot([lindex $point 0] - [$box xCenter], [lindex $point 1] - [$box yCenter])}]
    if {$distance < $nearest} {
      set nearest $distance
      lassign $point x y
    }
  }
  if {$nearest == 1e18} {
    error "spares: no spare flip-flop for the port buffer of scan_in\[$chain\]"
  }
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_2 -buffer_name scan_in_${chain}__buffer \
    -net_name scan_in_${chain}__buffered -location [list $x $y]
}
puts "spares: $::env(SCAN_CHAINS) scan inputs buffered"

# Save the database
write_db $out_dir/spares.odb.tmp
file rename -force $out_dir/spares.odb.tmp $out_dir/spares.odb
puts "spares: wrote $out_dir/spares.odb"
