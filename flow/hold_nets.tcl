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
proc hold_nets {nets} {
  set block [ord::get_db_block]
  set ::held_nets [dict create]
  set ::held_obstructions {}
  foreach net $nets {
    set wire [$net getWire]
    foreach box [wire_boxes $wire] {
      lassign $box layer x0 y0 x1 y1
      lappend ::held_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    set iterms [$net getITerms]
    dict set ::held_nets [$net getName] [list [wire_signature $wire] $wire $iterms]
    $wire detach
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  puts "hold_nets: [dict size $::held_nets] nets held, [llength $::held_obstructions] obstructions in their place"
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
