# Measured size by unit

set_thread_count 2

proc fail {message} {
  puts stderr "unit_size: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Name the inputs
set run_dir [setting FLOW_DIR build/flow]
set pdk_root [setting PDK_ROOT /opt/pdk]
set netlist_file [readable [setting UNIT_SIZE_NETLIST $run_dir/synth.v]]
set stat_file [readable [setting UNIT_SIZE_STAT $run_dir/reports/synth_stat.txt]]
set liberty_file [readable [setting UNIT_SIZE_LIBERTY \
  $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
set db_file [readable [setting UNIT_SIZE_DB $run_dir/placed.odb]]

# Set the planned cells by unit
# The banks' figure covers all twelve, and the plan gave no figure for the top-level glue.
set units {lane0 lane1 fetch loader banks solver edge outpack regs glue}
set plan [dict create lane0 5500 lane1 5500 fetch 5000 loader 2000 banks 1500 solver 5000 edge 2000 \
  outpack 1000 regs 1000 glue -]
set label [dict create lane0 lane\[0\] lane1 lane\[1\] fetch u_fetch loader u_loader banks "bank\[0..11\]" \
  solver u_solver edge u_edge outpack u_outpack regs u_regs glue "top-level glue"]

# Name the kinds of placed cells outside the units
# The other row holds only the test-pin and scan-input buffers by name, so any new kind of cell stops the script.
set kinds {spare tie reset_tree channel repair port tap other}
set kind_label [dict create spare "spare cells" tie "tie cells" reset_tree "reset-tree buffers" \
  channel "channel buffers" repair "repair buffers" port "port buffers" tap "tap and fill cells" \
  other "other (test-pin, scan_in buffers)"]
set kind_patterns [dict create \
  spare {spare_*} \
  tie {tie_split_*} \
  reset_tree {reset_tree_*} \
  channel {channel_write_*} \
  repair {fanout* wire* rebuffer* split* load_slew* max_cap*} \
  port {input* output*} \
  tap {tap* TAP* *tapcell* fill* FILL*} \
  other {scan_en_buffer* test_mode_buffer* scan_in_*__buffer*}]

proc unit_of {name} {
  switch -glob -- $name {
    lane\\\[0\\\].* { return lane0 }
    lane\\\[1\\\].* { return lane1 }
    u_fetch.* { return fetch }
    u_loader.* { return loader }
    bank\\\[*\\\].* { return banks }
    u_solver.* { return solver }
    u_edge.* { return edge }
    u_outpack.* { return outpack }
    u_regs.* { return regs }
    u_core_reset.* -
    u_lite_reset.* { return glue }
  }
  if {[string first . $name] < 0} {
    return glue
  }
  return ""
}

# Read the cell areas from the Liberty file
puts "unit_size: reading [file tail $liberty_file]"
set area [dict create]
set cell ""
set handle [open $liberty_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
    continue
  }
  if {$cell ne "" && ![dict exists $area $cell] && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
    dict set area $cell $value
  }
}
close $handle
if {[dict size $area] == 0} {
  fail "no cell areas in $liberty_file"
}
puts "unit_size: [dict size $area] cell areas"

# Read the synthesized netlist
puts "unit_size: reading [file tail $netlist_file]"
foreach unit $units {
  dict set synth_count $unit 0
  dict set synth_area $unit 0.0
}
set synth_master [dict create]
set macro_count 0
set instances 0
set ended 0
set handle [open $netlist_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} {
    set ended 1
    continue
  }
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
    continue
  }
  incr instances
  set name [string trimleft $name \\]
  if {[string match RM_IHPSG13_* $master]} {
    incr macro_count
    continue
  }
  if {![dict exists $area $master]} {
    fail "no Liberty area for $master ($name)"
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    fail "no unit for synthesized instance $name"
  }
  dict incr synth_count $unit
  dict set synth_area $unit [expr {[dict get $synth_area $unit] + [dict get $area $master]}]
  dict set synth_master $name $master
}
close $handle
if {!$ended} {
  fail "$netlist_file ends before endmodule after $instances instances"
}
puts "unit_size: $instances instances, $macro_count of them SRAM macros"

# Compare the count with the synthesis statistics
set stat_count ""
set handle [open $stat_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([0-9]+)\s+\S+\s+cells\s*$} $line -> stat_count]} {
    break
  }
}
close $handle
if {$stat_count eq ""} {
  fail "no cell count in $stat_file"
}
if {$stat_count != $instances} {
  fail "$netlist_file holds $instances instances, the synthesis statistics $stat_count"
}
puts "unit_size: count agrees with the synthesis statistics ($stat_count)"

# Read the placed database
puts "unit_size: reading [file tail $db_file]"
if {[catch {read_db $db_file} message]} {
  fail "cannot read $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$db_file holds no block"
}
set dbu [expr {double([$block getDefUnits])}]
puts "unit_size: [llength [$block getInsts]] instances placed"

# Sort the placed instances
foreach unit $units {
  dict set placed_count $unit 0
  dict set placed_area $unit 0.0
}
foreach kind $kinds {
  dict set kind_count $kind 0
  dict set kind_area $kind 0.0
}
proc outline {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    fail "no LEF outline for $master_name"
  }
  return [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
}
set repair_names [dict create]
set spare_groups 0
set scan_sizes [dict create]
set mismatched [dict create]
set placed_macros 0
set placed_macro_area 0.0
set plain_flops 0
set scan_delta 0.0
set resized 0
set resize_delta 0.0
set outline_gap 0.0
set unplaced 0
set seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set cell_area [outline $master_name]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    incr placed_macros
    set placed_macro_area [expr {$placed_macro_area + $cell_area}]
    continue
  }
  if {[dict exists $area $master_name] && abs([dict get $area $master_name] - $cell_area) > 0.01} {
    dict set mismatched $master_name [format "%.4f against %.4f" [dict get $area $master_name] $cell_area]
  }

  # Count cells of the synthesized netlist by unit
  # Placed areas are outlines. The Liberty area of sg13g2_sdfrbpq_2 lies 7.3 um2 above its outline.
  if {[dict exists $synth_master $name]} {
    set unit [unit_of $name]
    dict incr placed_count $unit
    dict set placed_area $unit [expr {[dict get $placed_area $unit] + $cell_area}]
    dict set seen $name 1
    set old [dict get $synth_master $name]
    set outline_gap [expr {$outline_gap + [outline $old] - [dict get $area $old]}]
    if {[string match sg13g2_dfrbp* $master_name]} {
      incr plain_flops
    }
    if {$old ne $master_name} {
      set delta [expr {$cell_area - [outline $old]}]
      if {[string match sg13g2_dfrbp* $old] && [string match sg13g2_sdfrbp* $master_name]} {
        dict incr scan_sizes $master_name
        set scan_delta [expr {$scan_delta + $delta}]
      } else {
        incr resized
        set resize_delta [expr {$resize_delta + $delta}]
      }
    }
    continue
  }
  if {[unit_of $name] ne "glue"} {
    fail "placed instance $name ($master_name) lies in a unit but is not in the synthesized netlist"
  }

  # Count the cells that the flow added
  set found ""
  dict for {kind patterns} $kind_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $kind
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq "" && ([$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ENDCAP CORE_SPACER})} {
    set found tap
  }
  if {$found eq ""} {
    fail "cannot classify placed instance $name ($master_name)"
  }
  dict incr kind_count $found
  dict set kind_area $found [expr {[dict get $kind_area $found] + $cell_area}]
  if {$found eq "repair"} {
    regexp {^[a-z_]+[a-z]} $name prefix
    dict incr repair_names $prefix
  }
  if {$found eq "spare" && [string match spare_*_flop $name]} {
    incr spare_groups
  }
}
set missing [expr {[dict size $synth_master] - [dict size $seen]}]
puts "unit_size: [dict size $seen] synthesized cells found placed, $missing missing"

# Count the tie cells that drive only macro pins
set macro_ties 0
set macro_tie_pins 0
foreach inst [$block getInsts] {
  if {![string match tie_split_* [$inst getName]]} {
    continue
  }
  set macro_loads 0
  set cell_loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        incr macro_loads
      } else {
        incr cell_loads
      }
    }
  }
  if {$macro_loads > 0 && $cell_loads == 0} {
    incr macro_ties
    incr macro_tie_pins $macro_loads
  }
}

# Print the table
proc number {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  set text [format %.0f $value]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

set format "%-38s %8s %12s %14s %10s %14s"
puts ""
puts "Run [file tail $run_dir]: [file tail $netlist_file] and [file tail $db_file], areas in um2 without the SRAM macros"
puts ""
puts [format $format unit planned synth_cells synth_area placed placed_area]
set total_plan 0
set total_synth_count 0
set total_synth_area 0.0
set total_placed_count 0
set total_placed_area 0.0
foreach unit $units {
  set planned [dict get $plan $unit]
  if {[string is integer -strict $planned]} {
    incr total_plan $planned
  }
  incr total_synth_count [dict get $synth_count $unit]
  set total_synth_area [expr {$total_synth_area + [dict get $synth_area $unit]}]
  incr total_placed_count [dict get $placed_count $unit]
  set total_placed_area [expr {$total_placed_area + [dict get $placed_area $unit]}]
  puts [format $format [dict get $label $unit] [number $planned] [number [dict get $synth_count $unit]] \
    [number [dict get $synth_area $unit]] [number [dict get $placed_count $unit]] \
    [number [dict get $placed_area $unit]]]
}
puts [format $format "units together" [number $total_plan] [number $total_synth_count] \
  [number $total_synth_area] [number $total_placed_count] [number $total_placed_area]]
set outside_count 0
set outside_area 0.0
foreach kind $kinds {
  incr outside_count [dict get $kind_count $kind]
  set outside_area [expr {$outside_area + [dict get $kind_area $kind]}]
  puts [format $format [dict get $kind_label $kind] "" "" "" [number [dict get $kind_count $kind]] \
    [number [dict get $kind_area $kind]]]
}
puts [format $format "outside the units" "" "" "" [number $outside_count] [number $outside_area]]
puts [format $format "standard cells" "" [number $total_synth_count] [number $total_synth_area] \
  [number [expr {$total_placed_count + $outside_count}]] [number [expr {$total_placed_area + $outside_area}]]]
puts [format $format "SRAM macros" "" [number $macro_count] "" [number $placed_macros] [number $placed_macro_area]]
puts [format $format "instances with the macros" "" [number [expr {$total_synth_count + $macro_count}]] "" \
  [number [expr {$total_placed_count + $outside_count + $placed_macros}]] ""]

# Print the details behind the table
puts ""
puts "unit_size: $spare_groups spare groups"
puts "unit_size: repair buffers by name: [join [lmap {prefix count} $repair_names {list $prefix $count}] {, }]"
set scan_flops [tcl::mathop::+ 0 {*}[dict values $scan_sizes]]
puts "unit_size: $scan_flops flip-flops replaced by scan flip-flops\
  ([join [lmap {size count} $scan_sizes {list $size $count}] {, }]), $plain_flops plain flip-flops left"
puts "unit_size: scan replacement adds [number $scan_delta] um2 to the units"
puts "unit_size: $resized other unit cells resized, [format %+.0f $resize_delta] um2"
puts "unit_size: outlines of the synthesized unit cells exceed their Liberty areas by [number $outline_gap] um2"
puts "unit_size: placed minus synthesized unit area is [number [expr {$total_placed_area - $total_synth_area}]] um2,\
  the three above add up to [number [expr {$scan_delta + $resize_delta + $outline_gap}]] um2"
puts "unit_size: $macro_ties of [dict get $kind_count tie] added tie cells drive only macro pins ($macro_tie_pins pins)"
dict for {master_name text} $mismatched {
  puts "unit_size: Liberty area and outline of $master_name differ, $text um2"
}
puts "unit_size: $unplaced instances not placed"
if {$missing > 0} {
  fail "$missing synthesized cells are not in the placed database"
}
puts "unit_size: done"
