# Hold routed nets through a later detailed route
# A detailed route on a routed database rewrites every net it loads, and the clock trunk's double-width nets came
# out open (the ECO on run C3: 42 trunk nets open, 72 minimum-area faults; the same with their rule taken off: 15).
# A wire type of FIXED or a dont_touch does not stop it, and a special net with regular pins stops the router on
# DRT-0053. So each held net leaves the route entirely: its wire is detached, its pins are disconnected, and every
# shape of its wire stands as an obstruction in its place. release_nets undoes this and fails if any held wire
# changed.

# A wire's shapes as a list of {layer xmin ymin xmax ymax}, each via's own boxes included
proc wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }

      # Place the via's own boxes at the shape's origin
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set dx [expr {[$shape xMin] - [$outline xMin]}]
      set dy [expr {[$shape yMin] - [$outline yMin]}]
      foreach part [$via getBoxes] {
        lappend boxes [list [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
          [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
      }
    }
  }
  return $boxes
}

# A wire's signature: the sorted list of its shapes
proc wire_signature {wire} {
  set shapes [lmap box [wire_boxes $wire] {
    lassign $box layer x0 y0 x1 y1
    list [$layer getName] $x0 $y0 $x1 $y1
  }]
  return [lsort $shapes]
}

# Nets that carry a non-default rule (the clock trunk's)
proc rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Take each net out of the route, its wire's shapes left as obstructions
# The kit's spacing table on Metal2 to Metal5 asks 0.24 um beside a wire 0.39 um wide or wider over a parallel run
# of 1 um, and 0.21 um otherwise. The trunk's wires are 0.40 um wide, but the router keeps only the 0.21 um to an
# obstruction: run K4's ECO routed two nets 0.22 um beside held trunk wires over 2 and 4 um, which sign-off's
# routing check named (run record *ECO on run K3's detailed route*). So each routing-layer shape 0.39 um wide or
# wider stands as an obstruction 0.03 um larger on every side.
proc hold_nets {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set wide [expr {round(0.39 * $dbu)}]
  set extra [expr {round(0.03 * $dbu)}]
  set ::held_nets [dict create]
  set ::held_obstructions {}
  set widened 0
  foreach net $nets {
    set wire [$net getWire]
    foreach box [wire_boxes $wire] {
      lassign $box layer x0 y0 x1 y1
      if {[$layer getType] eq "ROUTING" && min($x1 - $x0, $y1 - $y0) >= $wide} {
        set x0 [expr {$x0 - $extra}]
        set y0 [expr {$y0 - $extra}]
        set x1 [expr {$x1 + $extra}]
        set y1 [expr {$y1 + $extra}]
        incr widened
      }
      lappend ::held_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    set iterms [$net getITerms]
    dict set ::held_nets [$net getName] [list [wire_signature $wire] $wire $iterms]
    $wire detach
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  puts "hold_nets: [dict size $::held_nets] nets held, [llength $::held_obstructions] obstructions in their place,\
    $widened of them widened"

  # Keep Metal2 off the free spare outputs
  # Revision B's ECO can use a spare gate only where its output has room for a via beside other nets' Metal2, and
  # on run K6's layout 406 of the 964 spare gates had none. The ECO's routes stay off the outputs that are still
  # free, so that the gates beside the priority net's branch buffer stay usable. An output with Metal2 already
  # within one spacing stays as it is, since an obstruction there would make the router reroute that net.
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  dict for {name box} [free_spare_outputs] {
    lassign $box x0 y0 x1 y1
    lappend ::held_obstructions [odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1]
  }
  puts "hold_nets: Metal2 kept off [dict size [free_spare_outputs]] free spare outputs"
}

# Open spare outputs with no other Metal2 within one spacing
# Found once in a session, on the wires as they stand before the first route; each is the gate's name and its
# output pin's box in database units.
proc free_spare_outputs {} {
  if {[info exists ::free_spare_outputs]} {
    return $::free_spare_outputs
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set margin [$metal2 getSpacing]
  set bin [expr {20 * $dbu}]

  # Bin the open outputs
  set outputs [dict create]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(inv|nand2|nor2|mux2)$} [$inst getName] -> kind]} {
      continue
    }
    set iterm [$inst findITerm [expr {$kind eq "mux2" ? "X" : "Y"}]]
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set outputs [$inst getName] $pin
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] [list [$inst getName] {*}$pin]
  }

  # Drop those near other Metal2
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $wire] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ne $metal2} {
        continue
      }
      for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $bins [list $bx $by]]} {
            continue
          }
          foreach entry [dict get $bins [list $bx $by]] {
            lassign $entry name px0 py0 px1 py1
            if {$x0 < $px1 + $margin && $x1 > $px0 - $margin && $y0 < $py1 + $margin && $y1 > $py0 - $margin} {
              dict unset outputs $name
            }
          }
        }
      }
    }
  }
  set ::free_spare_outputs $outputs
  return $outputs
}

# Put the held nets back and check that their wires are as they were
proc release_nets {} {
  set block [ord::get_db_block]
  foreach obstruction $::held_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set changed {}
  dict for {name held} $::held_nets {
    lassign $held signature wire iterms
    set net [$block findNet $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      lappend changed $name
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if {[wire_signature [$net getWire]] ne $signature} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "release_nets: [llength $changed] held nets changed their wires: [lrange $changed 0 9]"
  }
  puts "release_nets: [dict size $::held_nets] held nets back with their wires unchanged"
  set ::held_nets [dict create]
  set ::held_obstructions {}
}
