# Global placement
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/pdn.odb
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]

# Replace every flip-flop by its scan twin
# scan_replace crashes on this kit once the grid exists, so the swap is made in the database: the twin takes the
# name and connections of the plain flop, with its scan enable on scan_en and its scan input left for the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster $scan]
}
set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $scan_twin $plain] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr replaced
}
global_connect
puts "global_place: $replaced flip-flops replaced by scan flip-flops"

# Place the cells
read_sdc $::env(FUNC_SDC)
global_placement -density $::env(PLACE_DENSITY)

# Split the tie nets
# Each tie cell keeps at most 8 nearby loads, sorted along 50 um bands, so the nets stay short and within the
# kit's fanout limit.
proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
set band [expr {50 * [$block getDefUnits]}]
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [load_point $iterm] x y
      set row [expr {$y / $band}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set tie $inst
    if {$first > 0} {
      set tie [odb::dbInst_create $block $master "tie_split_$added"]
      set tie_net [odb::dbNet_create $block "tie_split_net_$added"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $tie_net
      }
      incr added
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 4}]] / [llength $group]}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}
global_connect
puts "global_place: $added tie cells added"

# Buffer the ports
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get their buffers by hand, beside their
# pins. The flow then leaves both free, so that their nets get buffer trees and the shift paths are repaired too.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered \
    -location [list [expr {[$box xCenter] / double([$block getDefUnits])}] \
      [expr {([$box yMax] + 2 * [$block getDefUnits]) / double([$block getDefUnits])}]]
}
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair slew, capacitance and fanout
# The kit allows 2.5 ns of slew, which the SRAM pins (0.6 ns) and the gates behind a slow net cannot take; the
# margin holds every net to about 1.25 ns.
set_wire_rc -signal -layers $::env(SIGNAL_RC_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
estimate_parasitics -placement
foreach name $::env(KEEP_NETS) {
  foreach net [$block getNets] {
    if {[string match *.$name [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_connect

# Save the placement
write_db $out_dir/global_place.odb.tmp
file rename -force $out_dir/global_place.odb.tmp $out_dir/global_place.odb
puts "global_place: wrote $out_dir/global_place.odb"
