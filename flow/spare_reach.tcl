# Spare cells' reach
# Revision B may use only spare cells, and each kind must stand within 80 um of every instance. Every stage that
# legalizes new or moved cells uses these procedures, so that no stage leaves a cell beyond the spares' reach.

# Legalize with the spare groups held where the spare stage put them
# Every cell keeps PLACE_PADDING_SITES empty sites on its right, and the cells of PADDED_MASTERS as many on each
# side. Without them the legalizer packed bins of the crossbar column to the full row and 0.24 to 0.29 pins an um2
# (run N2, with 47 sg13g2_buf_16 and 13 clock gates of the trees in one patch of 120 x 230 um), and the detailed
# route then spent hours on that patch; a free site between neighbours leaves their Metal1 pins room for Metal2
# access. The spare groups' own cells abut as the spare stage placed them and keep no padding.
proc set_cell_padding {} {
  set sites $::env(PLACE_PADDING_SITES)
  set_placement_padding -global -left 0 -right $sites
  set_placement_padding -masters $::env(PADDED_MASTERS) -left $sites -right $sites
  set spares [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]
  set_placement_padding -instances $spares -left 0 -right 0
}
proc legalize_holding_spares {} {
  set_cell_padding
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Pull stray cells back into the spares' reach
# Repairs add buffers where the spare stage saw no cell, the clock tree adds its buffers, and legalization pushes
# some cells into the loader strip's corners. A cell that some kind of its best group leaves
# beyond SPARE_LIMIT moves toward that group's flip-flop until every kind lies 5 um inside SPARE_REACH, and the cells are legalized
# again with the spare cells held in place. Legalization can push a cell in a crowded corner back out, so up to
# five rounds run, each aiming 5 um further in. A move is at most a few tens of micrometres.
proc pull_into_spare_reach {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set bin [expr {100 * $dbu}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number kind]} {
      set box [$inst getBBox]
      dict lappend groups $number [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set group_bins [dict create]
  dict for {number members} $groups {
    foreach member $members {
      if {[lindex $member 0] eq "flop"} {
        dict lappend group_bins [list [expr {[lindex $member 1] / $bin}] [expr {[lindex $member 2] / $bin}]] \
          [list [lindex $member 1] [lindex $member 2] $members]
      }
    }
  }
  set limit [expr {$::env(SPARE_LIMIT) * $dbu}]
  for {set round 1} {$round <= 5} {incr round} {
    set target [expr {($::env(SPARE_REACH) - 5 * $round) * $dbu}]
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best 1e18
      set best_flop {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
          if {![dict exists $group_bins $key]} {
            continue
          }
          foreach group [dict get $group_bins $key] {
            lassign $group flop_x flop_y members
            set farthest 0.0
            foreach member $members {
              set farthest [expr {max($farthest, hypot([lindex $member 1] - $x, [lindex $member 2] - $y))}]
            }
            if {$farthest < $best} {
              set best $farthest
              set best_flop [list $flop_x $flop_y]
              set best_members $members
            }
          }
        }
      }
      if {$best <= $limit || ![llength $best_flop]} {
        continue
      }
      # Find the shortest move toward the flip-flop that brings every kind within the target
      lassign $best_flop flop_x flop_y
      set low 0.0
      set high 1.0
      for {set search 0} {$search < 12} {incr search} {
        set step [expr {($low + $high) / 2}]
        set new_x [expr {$x + ($flop_x - $x) * $step}]
        set new_y [expr {$y + ($flop_y - $y) * $step}]
        set farthest 0.0
        foreach member $best_members {
          set farthest [expr {max($farthest, hypot([lindex $member 1] - $new_x, [lindex $member 2] - $new_y))}]
        }
        if {$farthest > $target} {
          set low $step
        } else {
          set high $step
        }
      }
      set step $high
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {round($left + ($flop_x - $x) * $step)}] [expr {round($bottom + ($flop_y - $y) * $step)}]
      incr moved
    }
    puts "$stage: $moved cells moved into the spares' reach in round $round"
    if {!$moved} {
      break
    }
    legalize_holding_spares
  }
}
