# Spare cell reach

# Check that every spare kind lies within 80 um of every logic cell
# Fill and antenna cells carry no logic, so the routed layout is judged on the same cells as the placement. Sites
# are binned by the reach.
proc check_spares {cells} {
  set reach [expr {80.0 * $::dbu}]
  set kinds {nand2 nor2 inv mux2 flop tielo tiehi}
  set physical [concat $::env(FILL_CELLS) $::env(ANTENNA_CELL)]
  set logic {}
  set spares [dict create]
  set spare_area 0.0
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
      continue
    }
    lappend logic $inst
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend spares $kind [list $x $y]
      set spare_area [expr {$spare_area + $area}]
    }
  }

  set far {}
  foreach kind $kinds {
    set bins [dict create]
    if {[dict exists $spares $kind]} {
      foreach point [dict get $spares $kind] {
        dict lappend bins [list [expr {int([lindex $point 0] / $reach)}] [expr {int([lindex $point 1] / $reach)}]] \
          $point
      }
    }
    set worst 0.0
    set outside 0
    foreach inst $logic {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set column [expr {int($x / $reach)}]
      set line [expr {int($y / $reach)}]
      set nearest 1e12
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
          if {[dict exists $bins $key]} {
            foreach point [dict get $bins $key] {
              set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
            }
          }
        }
      }
      if {$nearest > $reach} {
        incr outside
      }
      set worst [expr {max($worst, $nearest)}]
    }
    if {$outside} {
      lappend far [format "%s %.0f um (%d cells beyond 80 um)" $kind [microns [expr {min($worst, 1e9)}]] $outside]
    }
  }
  result spares [expr {![llength $far]}] [expr {[llength $far] ? [join $far ", "] : [format \
    "%d groups, every kind within 80 um of every one of %d logic cells, %.2f%% of the logic cell area" \
    [llength [dict get $spares nand2]] [llength $logic] [expr {100.0 * $spare_area / $cell_area}]]}]
}
