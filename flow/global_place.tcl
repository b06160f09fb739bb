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

# Close the channels while the placer runs
# Only the banks' own cells and their drivers belong in the channels. Left open, the channels take lane and solver
# logic whose nets then cross the bank rows, which the macros close to every vertical layer. The blockages go again
# once the units are placed, and each bank's cells are then moved in beside its pins.
set dbu [$block getDefUnits]
proc place_closed {args} {
  set block [ord::get_db_block]
  set closed {}
  foreach inst [$block getInsts] {
    if {[string match *_512x64_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX"} {
      set box [$inst getBBox]
      lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + round($::env(BANK_CHANNEL) * [$block getDefUnits])}]]
    }
  }
  global_placement -density $::env(PLACE_DENSITY) {*}$args
  foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
  }
  return [llength $closed]
}
set closed [place_closed]
puts "global_place: $closed channel blockages held during placement"

# Move the loader and the crossbar to their areas
# Left free, the placer draws the loader toward the pixel pins and the crossbar toward the middle of the twelve banks
# it reads. Each unit is spread evenly, keeping its cells' order along each axis, over its own area over the height
# of the bank array: the loader over the strip west of the array and the crossbar over the column east of it. The
# channels then carry write data in from their west ends and read data out at their east ends.
set array_west 1e12
set array_east 0
set array_south 1e12
set array_north 0
foreach inst [$block getInsts] {
  if {[string match *_512x64_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set array_west [expr {min($array_west, [$box xMin])}]
    set array_east [expr {max($array_east, [$box xMax])}]
    set array_south [expr {min($array_south, [$box yMin])}]
    set array_north [expr {max($array_north, [$box yMax])}]
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set moved {}
proc move_unit {pattern x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "global_place: no cell matches $pattern"
  }
  move_cells $cells $pattern $x0 $y0 $x1 $y1
}
proc move_cells {cells label x0 y0 x1 y1} {
  set areas [lmap inst $cells {expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}}]
  set total [tcl::mathop::+ {*}$areas]
  set by_x [lsort -integer -indices [lmap inst $cells {lindex [$inst getLocation] 0}]]
  set by_y [lsort -integer -indices [lmap inst $cells {lindex [$inst getLocation] 1}]]

  # Spread each axis by the cells' area rather than their count, so that a run of flip-flops is not packed five
  # times as densely as the gates around it
  set width [expr {$x1 - $x0 - 4000}]
  set before 0.0
  foreach index $by_x {
    set inst [lindex $cells $index]
    $inst setLocation [expr {round($x0 + $before / $total * $width)}] [lindex [$inst getLocation] 1]
    set before [expr {$before + [lindex $areas $index]}]
  }
  set before 0.0
  foreach index $by_y {
    set inst [lindex $cells $index]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {round($y0 + $before / $total * ($y1 - $y0))}]
    set before [expr {$before + [lindex $areas $index]}]
  }
  lappend ::moved {*}$cells
  puts "global_place: [llength $cells] cells of $label moved to their area"
}

move_unit $::env(LOADER_CELLS) [$core xMin] $array_south [expr {$array_west - $halo}] $array_north
move_unit $::env(CROSSBAR_CELLS) [expr {$array_east + $halo}] $array_south \
  [expr {$array_east + round(($::env(CROSSBAR_COLUMN) - $::env(MACRO_HALO)) * $dbu)}] $array_north

# Move each bank's own cells to its half of the channel
# The capture registers and the address and write-data drivers follow the crossbar into the middle channel, and
# their nets to the banks of the other two channels then cross bank rows, which the macros close to every vertical
# layer. Each bank's cells go to the half of the channel that its pins face, over the bank's width.
set half [expr {round($::env(BANK_CHANNEL) / 2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match *_512x64_* [[$inst getMaster] getName]]} {
    continue
  }
  set prefix [string range [$inst getName] 0 [string first .u_bank [$inst getName]]]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    move_unit "$prefix*" [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $half}]
  } else {
    move_unit "$prefix*" [$box xMin] [expr {[$box yMin] - $half}] [$box xMax] [expr {[$box yMin] - $halo}]
  }
}

# Move the solver's h registers between the lanes, one stripe a word
# Left free, the placer mixed the eight commit words' registers over one box that reached into the crossbar column and
# over the edges of four H-tree regions, so clock_trunk.tcl copied each word gate into up to four regions and put the
# copies of all eight words, with the sg13g2_buf_16 roots of their trees, at the same few centroids, two of them in
# the crossbar column (run N3: 26 gates and 97 sg13g2_buf_16 for 256 registers, in the detailed route's stalled
# patch). Each word takes a stripe of its own in SOLVER_H_AREA, which lies in one region east of the column.
lassign [lmap value $::env(SOLVER_H_AREA) {expr {round($value * $dbu)}}] h_west h_south h_east h_north
set words [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match u_solver.commit*.word_gate.* [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]
    ? [$inst getName] : [continue]}}]]
set stripe [expr {($h_east - $h_west) / [llength $words]}]
set word 0
foreach name $words {
  set registers [lmap iterm [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}}]
  set west [expr {$h_west + $word * $stripe}]
  move_cells $registers "commit word $word" $west $h_south [expr {$west + $stripe}] $h_north
  incr word
}

# Place the other cells again around the moved units
# The first placement put the crossbar and the loader near the middle of the banks, and the logic that talks to
# them, the lanes' blend logic above all, next to them. Once the moved cells stand FIRM in their areas, the other
# cells are placed again, with the channels closed as before. With the moved cells fixed, the overflow of this
# pass can settle just above the placer's default target of 0.10, where it spreads the cells further with every
# iteration until their wires are three times as long, so this pass stops at PLACE_AGAIN_OVERFLOW.
# The moved cells are legalized first. Spread by rank, they overlap one another, and once held their overlap
# counts as overflow that the pass cannot remove: with the loader at 5,400 cells the pass levelled off near 0.13
# and diverged.
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus FIRM
}
# The crossbar column is held at a density of CROSSBAR_COLUMN_DENSITY percent for the other cells. Once its cells
# are legalized, the column is about a fifth full, and the pass filled the rest with lane and solver logic: in run R3
# 4,792 lane cells stood in x 1,950 to 2,050 um (2,794 in run N3), 29 bins of 50 um held more than 0.22 signal pins a
# um2 at placement (1 in run N3), and the detailed route kept 10,076 violations after its fourth pass (2,967).
set column [odb::dbBlockage_create $block [expr {$array_east + $halo}] $array_south \
  [expr {$array_east + round(($::env(CROSSBAR_COLUMN) - $::env(MACRO_HALO)) * $dbu)}] $array_north]
$column setMaxDensity $::env(CROSSBAR_COLUMN_DENSITY)
puts "global_place: crossbar column held at a density of [$column getMaxDensity] for the other cells"
place_closed -overflow $::env(PLACE_AGAIN_OVERFLOW)
odb::dbBlockage_destroy $column
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
puts "global_place: [llength $moved] moved cells held while the others were placed again"

# Find the channels
# Each channel runs between a mirrored bank row below and an upright one above; its cells and the banks' pins lie
# between the two rows, over the width of the array.
set channels {}
foreach inst [$block getInsts] {
  if {[string match *_512x64_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX"} {
    lappend channels [[$inst getBBox] yMax]
  }
}
set channels [lsort -unique -integer $channels]
set channel_height [expr {round($::env(BANK_CHANNEL) * $dbu)}]
proc channel_of {x y} {
  global channels channel_height array_west array_east halo
  if {$x < $array_west || $x > $array_east} {
    return ""
  }
  foreach south $channels {
    if {$y >= $south - $halo && $y <= $south + $channel_height + $halo} {
      return $south
    }
  }
  return ""
}
proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# Plan the reset trees (flow/reset_tree.tcl)
source flow/reset_tree.tcl
set trees [reset_tree::build_all $::env(RESET_TREE_MIN_LOADS) $::env(CLOCK_FANOUT_LIMIT) \
  $::env(RESET_TREE_LEAF_BUFFER) $::env(RESET_TREE_BUFFER) $::env(RESET_TREE_ROOT_BUFFER)]
global_connect
puts "global_place: $trees reset trees planned"

# Give each channel its own branch of a shared net
# A net that reaches banks or bank cells in several channels, such as the loader's write data, would climb
# straight over the bank rows between them. A buffer at the channel's end on the driver's side takes that
# channel's loads, so that the trunk climbs in the strip or the crossbar column and the branches run along the
# channels.
set buffer_master [$db findMaster $::env(CHANNEL_BUFFER)]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [clock_net $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set channel [channel_of {*}[load_point $iterm]]
    if {$channel ne ""} {
      dict lappend groups $channel $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  set driver_x [lindex [[$driver getInst] getLocation] 0]
  set west [expr {$driver_x < ($array_west + $array_east) / 2}]
  dict for {south members} $groups {
    set buffer [odb::dbInst_create $block $buffer_master channel_write_$split]
    set branch [odb::dbNet_create $block channel_write_net_$split]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach member $members {
      $member disconnect
      $member connect $branch
    }
    set y [expr {$south + $channel_height / 2 + ($split % 16 - 8) * round(3.78 * $dbu)}]
    if {$west} {
      $buffer setLocation [expr {$array_west - $halo - round(4 * $dbu) - [$buffer_master getWidth]}] $y
    } else {
      $buffer setLocation [expr {$array_east + $halo + round(4 * $dbu)}] $y
    }
    $buffer setPlacementStatus PLACED
    incr split
  }
}
global_connect
puts "global_place: $split channel branch buffers added"

# Split the tie nets
# Each tie cell keeps at most 8 nearby loads, sorted along 50 um bands, so the nets stay short and within the
# kit's fanout limit. The SRAMs' tied mask and test pins get tie cells of their own macro, each at the middle of
# at most MACRO_TIE_LOADS neighbouring pins on the macro's edge: with 8 pins shared across the 50 um bands, run G3
# read 0.68 ns of slew at bank[10] A_BIST_DIN[0] against the pin's 0.38 ns.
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
  set macro_loads [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [load_point $iterm] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_loads [[$iterm getInst] getName] [list 0 $x $iterm $x $y]
      continue
    }
    set row [expr {$y / $band}]
    lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
  }
  set groups {}
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    lappend groups [lrange $loads $first [expr {$first + 7}]]
  }
  set size $::env(MACRO_TIE_LOADS)
  dict for {macro members} $macro_loads {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      lappend groups [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  set first 1
  foreach group $groups {
    set tie $inst
    if {!$first} {
      set tie [odb::dbInst_create $block $master "tie_split_$added"]
      set tie_net [odb::dbNet_create $block "tie_split_net_$added"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $tie_net
      }
      incr added
    }
    set first 0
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
source flow/wire_rc.tcl
set_wire_estimate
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
