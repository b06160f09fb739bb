# Abstract check
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]
set lef $::env(HANDOFF_LEF)
set problems {}

# Read the abstract beside the layout
read_lef -library $lef
set lib [[ord::get_db] findLib [file rootname [file tail $lef]]]
if {$lib eq "NULL"} {
  error "views: [file tail $lef] was not read as a library"
}
set master [$lib findMaster $top]
if {$master eq "NULL"} {
  error "views: [file tail $lef] has no macro $top"
}

# Compare the size with the die
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_size [format "%.3f x %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
set macro_size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
if {$macro_size ne $die_size} {
  lappend problems "the macro is $macro_size um and the die $die_size um"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "the die starts at [$die xMin] [$die yMin], not at the abstract's origin"
}

# Read the ports of a netlist
# write_verilog declares one port a line, each bus with its range, right after the module's header.
proc netlist_ports {file top} {
  set channel [open $file]
  set stage header
  set ports {}
  while {[gets $channel line] >= 0} {
    if {$stage eq "header"} {
      if {[regexp "^module $top\\M" $line]} {
        set stage declarations
      }
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb port]} {
      if {$msb eq ""} {
        dict set ports $port $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$port\[$bit\]" $direction
      }
    } elseif {[dict size $ports]} {
      break
    }
  }
  close $channel
  if {![dict size $ports]} {
    error "views: no port declarations of $top in [file tail $file]"
  }
  return $ports
}

# Match every netlist port with a pin
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set netlists [list plain $::env(HANDOFF_NETLIST) supplied $::env(HANDOFF_PG_NETLIST)]
foreach {kind netlist} $netlists {
  set ports($kind) [netlist_ports $netlist $top]
  dict for {port direction} $ports($kind) {
    if {![dict exists $pins $port]} {
      lappend problems "port $port of [file tail $netlist] is no pin of the abstract"
    } elseif {[dict get $pins $port] ne $direction} {
      lappend problems "port $port is $direction in [file tail $netlist] and [dict get $pins $port] in the abstract"
    }
  }
  puts "views: [dict size $ports($kind)] ports of [file tail $netlist] checked against [dict size $pins] pins"
}

# Match every pin with a port of the netlist with supplies
foreach pin [dict keys $pins] {
  if {![dict exists $ports(supplied) $pin]} {
    lappend problems "pin $pin of the abstract is no port of [file tail [dict get $netlists supplied]]"
  }
}
foreach supply {VDD VSS} {
  if {[dict exists $ports(plain) $supply]} {
    lappend problems "[file tail [dict get $netlists plain]] has the supply port $supply"
  }
  if {![dict exists $ports(supplied) $supply]} {
    lappend problems "[file tail [dict get $netlists supplied]] has no supply port $supply"
  }
}

# Check the pin shapes and the supply layer
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    lappend problems "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND} && $layers ne [list $supply_layer]} {
    lappend problems "supply pin [$mterm getName] is on [join $layers {, }], not on $supply_layer alone"
  }
}
foreach {supply use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend problems "the abstract has no $use pin $supply"
  }
}

# Check the obstructions over the core
set core [$block getCoreArea]
foreach layer $::env(HANDOFF_OBS_LAYERS) {
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin]
        && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no obstruction on $layer covers the core"
  }
}

# Report
foreach problem $problems {
  puts "views: $problem"
}
if {[llength $problems]} {
  error "views: [file tail $lef] fails its check with [llength $problems] problems"
}
puts "views: [file tail $lef] passes: $macro_size um as the die, [dict size $pins] pins, supplies on $supply_layer,\
  [llength $::env(HANDOFF_OBS_LAYERS)] layers obstructed"
