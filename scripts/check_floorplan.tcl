# Floorplan and scan check
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
source scripts/check_results.tcl


puts "check_floorplan: [file tail $::env(CHECK_DB)], [llength [$block getInsts]] instances"

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check the utilization at placement start
# Buffers, split tie cells and spare cells arrive after global placement, so they are left out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [string match tie_split_* [$inst getName]] ||
      [string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set ratio [expr {[$core dx] / double([$core dy])}]
result utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 2.0 && abs($ratio - 1.5) <= 0.05}] \
  [format "%.1f%% of a %.0f x %.0f um core (%.2f:1)" $utilization [microns [$core dx]] [microns [$core dy]] $ratio]

# Check the macro keep-outs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intruders
    }
  }
}
result keep_outs [expr {$intruders == 0 && [llength $macros] == 16}] \
  "[llength $macros] macros, $intruders cells or rows inside a $::env(MACRO_HALO) um halo"

# Check the pin sides
proc side_of {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set expected {
  s_axis_pix_* west corner_* west m_axis_mod_* east clk south lite_clk south rst_n south lite_rst_n south
  s_axil_* south irq south scan_en south test_mode south scan_in* south scan_out* south
}
set misplaced {}
set lite_east 0
set scan_west [[$block getDieArea] xMax]
set corner_reach [expr {[[$block getDieArea] dx] / 4}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side unknown
  foreach {pattern wanted} $expected {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  set x [[$bterm getBBox] xMin]
  if {[side_of $bterm] ne $side} {
    lappend misplaced "$name on [side_of $bterm]"
  } elseif {[string match scan_* $name] || $name eq "test_mode"} {
    set scan_west [expr {min($scan_west, $x)}]
  } elseif {$side eq "south"} {
    set lite_east [expr {max($lite_east, $x)}]
    if {$x > $corner_reach} {
      lappend misplaced "$name away from the southwest corner"
    }
  }
}
if {$scan_west <= $lite_east} {
  lappend misplaced "scan pins not east of the AXI4-Lite group"
}
result pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "[llength [$block getBTerms]] pins on their edges"}]

# Check the bank orientation
# Within each column the banks alternate MX and R0 from the south, and every MX bank faces an R0 bank across a
# channel of the planned width.
set columns [dict create]
foreach macro $macros {
  if {[string match *_512x64_* [[$macro getMaster] getName]]} {
    dict lappend columns [[$macro getBBox] xMin] [list [[$macro getBBox] yMin] $macro]
  }
}
set wrong {}
dict for {x stack} $columns {
  set stack [lsort -integer -index 0 $stack]
  for {set i 0} {$i < [llength $stack]} {incr i} {
    set macro [lindex $stack $i 1]
    set wanted [expr {$i % 2 ? "R0" : "MX"}]
    if {[$macro getOrient] ne $wanted} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    } elseif {$wanted eq "R0"} {
      set below [lindex $stack [expr {$i - 1}] 1]
      set channel [microns [expr {[[$macro getBBox] yMin] - [[$below getBBox] yMax]}]]
      if {abs($channel - $::env(BANK_CHANNEL)) > 4} {
        lappend wrong [format "channel of %.1f um under %s" $channel [$macro getName]]
      }
    }
  }
}
result orientation [expr {![llength $wrong] && [dict size $columns] == 2}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "12 banks in 2 columns, MX below and R0 above each channel"}]

# Follow a net through buffers
proc driver_through_buffers {net {gates 0}} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {$gates && [string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc sinks_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # Hold repair puts delay cells on the shift paths, which pass the chain on like buffers
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend sinks {*}[sinks_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [list [[$iterm getMTerm] getName] $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  return $sinks
}

# Check the scan flip-flops and the clock gates
set plain 0
set scan_flops {}
set gates 0
set off_enable 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dllr* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
    if {[driver_through_buffers [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      incr off_enable
    }
  } elseif {[string match sg13g2_slgcp_* $master]} {
    incr gates
    if {[driver_through_buffers [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      incr off_enable
    }
  }
}
result scan_flops [expr {$plain == 0 && $off_enable == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flip-flops, $plain plain ones, $gates clock gates, $off_enable off scan_en"

# Walk the chains
# Each chain runs from scan_in to scan_out through scan inputs only, and stays on one clock port.
set visited [dict create]
set broken {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  while 1 {
    set next {}
    set ends {}
    foreach sink [sinks_through_buffers $net] {
      lassign $sink pin object
      if {$pin eq "SCD"} {
        lappend next $object
      } elseif {$pin eq "port"} {
        lappend ends $object
      }
    }
    if {[llength $next] == 1} {
      set inst [lindex $next 0]
      if {[dict exists $visited [$inst getName]]} {
        lappend broken "chain $chain loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] $chain
      dict set clocks [driver_through_buffers [[$inst findITerm CLK] getNet] 1] 1
      set net [[$inst findITerm Q] getNet]
      incr length
    } elseif {![llength $next] && "scan_out\[$chain\]" in $ends} {
      break
    } else {
      lappend broken "chain $chain breaks after $length flip-flops ([llength $next] scan inputs, ports $ends)"
      break
    }
  }
  lappend lengths $length
  if {[dict size $clocks] != 1 || [dict keys $clocks] ni {clk lite_clk}} {
    lappend broken "chain $chain on clocks [dict keys $clocks]"
  }
}
set missing [expr {[llength $scan_flops] - [dict size $visited]}]
result chains [expr {![llength $broken] && $missing == 0}] \
  [expr {[llength $broken] ? [join $broken ", "] : "$::env(SCAN_CHAINS) chains of [join $lengths /], $missing flip-flops left out"}]

# Check the routing layers
# Signals stay on Metal1 to Metal5, the grid on Metal1, Metal5 and TopMetal1, and nothing reaches TopMetal2.
set layers_used [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict set layers_used [[$box getTechLayer] getName] grid
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        dict set layers_used [[$shape getTechLayer] getName] signal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply pin" : "pin"}]
      dict set layers_used "$layer $kind" 1
    }
  }
}
set bad_layers {}
dict for {key kind} $layers_used {
  set layer [lindex $key 0]
  if {$layer eq "TopMetal2" ||
      ([string match "* supply pin" $key] && $layer ne "TopMetal1") ||
      ($key eq $layer && $kind eq "grid" && $layer ni {Metal1 Metal5 TopMetal1}) ||
      ($key eq $layer && $kind eq "signal" && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}) ||
      ([string match "* pin" $key] && ![string match "* supply pin" $key] && $layer ni {Metal2 Metal3})} {
    lappend bad_layers $key
  }
}
if {$::env(SIGNAL_LAYERS) ne "Metal2-Metal5"} {
  lappend bad_layers "signal layers set to $::env(SIGNAL_LAYERS)"
}
result layers [expr {![llength $bad_layers]}] \
  [expr {[llength $bad_layers] ? [join $bad_layers ", "] : "[join [lsort [dict keys $layers_used]] {, }]"}]

# Check the free Metal5 tracks over each macro
set crowded {}
foreach macro $macros {
  set box [$macro getBBox]
  set covered 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr covered [expr {[$wire getDY] + 2 * round(0.24 * $dbu)}]
        }
      }
    }
  }
  set share [expr {100.0 * $covered / [$box getDY]}]
  if {$share > 50} {
    lappend crowded [format "%s %.0f%%" [$macro getName] $share]
  }
  lappend shares $share
}
result macro_tracks [expr {![llength $crowded]}] \
  [format "at most %.0f%% of the Metal5 tracks over a macro taken by the grid" [tcl::mathfunc::max {*}$shares]]

# Check the spare cells
source scripts/spare_check.tcl
check_spares $cells

# Report the verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
if {$listed} {
  puts "check_floorplan: no check failed but the $listed listed in signoff/pending"
} else {
  puts "check_floorplan: all checks passed"
}
