# Floorplan
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Measure cell and macro area
# Flip-flops are counted at the area of their scan twins, which replace them at placement.
set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster $scan]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [dict get $scan_twin [$master getName]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, %d macros %.0f um2" $cell_area [llength $macros] $macro_area]

# Size the core
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# Until RTL freeze the core followed the synthesized area at CORE_UTILIZATION and ASPECT_RATIO. Since RTL freeze the
# outline is fixed at CORE_WIDTH x CORE_HEIGHT, the core that those gave for the frozen RTL, and an RTL change no
# longer moves it.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set core_width [expr {ceil(sqrt($core_area * $::env(ASPECT_RATIO)) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
puts [format "floorplan: starting utilization %.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make routing tracks
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um within a row) rather than the layer pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Sort the macros by role
proc macro_index {inst} {
  regexp {(\d+)} [$inst getName] -> index
  return $index
}
set banks {}
set tiles {}
foreach inst $macros {
  switch -glob [[$inst getMaster] getName] {
    *_512x64_* { lappend banks $inst }
    *_256x16_* { lappend tiles $inst }
    *_256x32_* { set edge_list $inst }
    *_64x64_* { set normal $inst }
  }
}
set banks [lsort -command {apply {{a b} {expr {[macro_index $a] - [macro_index $b]}}}} $banks]
set tiles [lsort -command {apply {{a b} {expr {[macro_index $a] - [macro_index $b]}}}} $tiles]
if {[llength $banks] != 12 || [llength $tiles] != 2 || ![info exists edge_list] || ![info exists normal]} {
  error "floorplan: expected 12 banks, 2 tile copies, an edge list and a normal-equation memory"
}

# Place a macro on the row grid, offsets from the core origin
proc place_on_grid {inst x y orientation} {
  global margin_x margin_y site_width row_height
  set x [expr {$margin_x + floor($x / $site_width) * $site_width}]
  set y [expr {$margin_y + floor($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Place the bank array
# Each pair of rows faces a channel: the lower bank is mirrored so its bottom-edge pins look up into the channel.
set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set pair_pitch [expr {2 * $bank_height + $::env(BANK_CHANNEL) + $::env(BANK_PAIR_GAP)}]
set array_width [expr {2 * $bank_width + $::env(BANK_COLUMN_GAP)}]
set array_height [expr {3 * $pair_pitch - $::env(BANK_PAIR_GAP)}]
set array_x $::env(LOADER_STRIP)
set array_y [expr {($core_height - $array_height) / 2}]
if {$array_y < $::env(MACRO_HALO)} {
  error "floorplan: the bank array needs $array_height um of core height"
}
foreach bank $banks {
  set index [macro_index $bank]
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$array_x + $column * ($bank_width + $::env(BANK_COLUMN_GAP))}]
  set y [expr {$array_y + ($row / 2) * $pair_pitch}]
  if {$row % 2} {
    place_on_grid $bank $x [expr {$y + $bank_height + $::env(BANK_CHANNEL)}] R0
  } else {
    place_on_grid $bank $x $y MX
  }
}

# Place the solver memories in the northeast corner
set master [$normal getMaster]
set normal_width [expr {[$master getWidth] / double($dbu)}]
set normal_height [expr {[$master getHeight] / double($dbu)}]
place_on_grid $normal [expr {$core_width - $normal_width}] [expr {$core_height - $normal_height}] R0
set master [$edge_list getMaster]
set edge_width [expr {[$master getWidth] / double($dbu)}]
set edge_height [expr {[$master getHeight] / double($dbu)}]
place_on_grid $edge_list [expr {$core_width - $edge_width}] \
  [expr {$core_height - $normal_height - $::env(BANK_CHANNEL) - $edge_height}] R0

# Place the tile copies east of the crossbar column
# Lane 0 takes the north half and lane 1 the south half, each copy with its pins toward the middle of the block.
set lane_x [expr {$array_x + $array_width + $::env(CROSSBAR_COLUMN)}]
set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
if {$lane_x + $tile_width + $::env(MACRO_HALO) > $core_width} {
  error "floorplan: no room east of the crossbar column"
}
set tile_x [expr {($lane_x + $core_width - $tile_width) / 2}]
place_on_grid [lindex $tiles 0] $tile_x [expr {0.62 * $core_height}] R0
place_on_grid [lindex $tiles 1] $tile_x [expr {0.38 * $core_height - $tile_height}] MX

# Check the macro placement
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < round($margin_x * $dbu) || [$box yMin] < round($margin_y * $dbu) ||
      [$box xMax] > round(($margin_x + $core_width) * $dbu) ||
      [$box yMax] > round(($margin_y + $core_height) * $dbu)} {
    error "floorplan: macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "floorplan: macros $name and $other overlap"
    }
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "floorplan: macro $name is off the manufacturing grid"
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}
puts "floorplan: [llength $macros] macros placed legally"

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20

# Keep the gap between the bank columns for routing
# The macros close Metal2 to Metal4, so apart from the west strip and the crossbar column this gap is the only
# vertical way through the array. No cell may take it.
set gap_x0 [expr {round(($margin_x + $array_x + $bank_width) * $dbu)}]
set gap_x1 [expr {round(($margin_x + $array_x + $bank_width + $::env(BANK_COLUMN_GAP)) * $dbu)}]
odb::dbBlockage_create $block $gap_x0 [expr {round(($margin_y + $array_y) * $dbu)}] \
  $gap_x1 [expr {round(($margin_y + $array_y + $array_height) * $dbu)}]

# Keep the strips north and south of the bank array free of cells
# Left open, they take the lanes' blend logic beside the crossbar's slot registers, 1,000 to 1,700 um from the rest
# of each lane, and every kind of spare cell must then stand within reach along both strips. The loader strip and
# the crossbar column keep their full height.
set array_x0 [expr {round(($margin_x + $array_x) * $dbu)}]
set array_x1 [expr {round(($margin_x + $array_x + $array_width) * $dbu)}]
odb::dbBlockage_create $block $array_x0 [expr {round($margin_y * $dbu)}] \
  $array_x1 [expr {round(($margin_y + $array_y) * $dbu)}]
odb::dbBlockage_create $block $array_x0 [expr {round(($margin_y + $array_y + $array_height) * $dbu)}] \
  $array_x1 [expr {round(($margin_y + $core_height) * $dbu)}]

# Place the pins
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}
set middle [expr {$margin_y + $core_height / 2}]
set west [concat [ports s_axis_pix_*] [ports corner_*]]
set east [ports m_axis_mod_*]
set south [concat {clk lite_clk rst_n lite_rst_n} [ports s_axil_aw* s_axil_w* s_axil_b*] \
  [ports s_axil_ar* s_axil_r*] {irq}]
set scan [concat {scan_en test_mode} [ports scan_in*] [ports scan_out*]]
set_io_pin_constraint -pin_names $west -region left:[expr {$middle - 300}]-[expr {$middle + 300}] -group -order
set_io_pin_constraint -pin_names $east -region right:[expr {$middle - 100}]-[expr {$middle + 100}] -group -order
set_io_pin_constraint -pin_names $south -region bottom:[expr {$margin_x + 10}]-[expr {$margin_x + 330}] -group -order
set_io_pin_constraint -pin_names $scan -region bottom:[expr {$margin_x + 340}]-[expr {$margin_x + 420}] -group -order
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Save the floorplan
write_db $out_dir/floorplan.odb.tmp
file rename -force $out_dir/floorplan.odb.tmp $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
