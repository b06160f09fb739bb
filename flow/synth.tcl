# Synthesis
yosys -import
package require json

set top $::env(DESIGN_NAME)
set out_dir $::env(FLOW_DIR)
set lib $::env(SLOW_LIB)
file mkdir $out_dir/reports

# Read cell and macro views
read_liberty -lib $lib
foreach sram_lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -lib $sram_lib
}

# Read the RTL named by the design file
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set slang_args [list --keep-hierarchy --top $top -G LANES=$::env(LANES)]
foreach dir [dict get $design inc] {
  lappend slang_args -I $dir
}
puts "synth: reading [llength [dict get $design files]] RTL files, LANES=$::env(LANES)"
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Drop the assertions
chformal -remove
delete t:\$print t:\$check

# Elaborate, keeping one module for each unit of the top
# The units are synthesized apart and flattened after mapping, so that every cell's name starts with its unit's
# instance path. The floorplan places by those names, and the placement picture colours by them.
proc kept_wires {} {
  return [lsort [tee -q -s result.string select -list a:keep w:* %i]]
}
proc wire_names {wires} {
  return [lsort -unique [lmap wire $wires {lindex [split [lindex [split $wire /] end] .] end}]]
}
set kept_before [wire_names [kept_wires]]
foreach pattern $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $top -flatten -booth -noabc
opt -purge
select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_* t:\$_DLATCHSR_*

# Map flip-flops
# Name each flip-flop after the net it drives, so that the netlist, the chains and the equivalence points keep the
# RTL register names.
splitnets
yosys rename -wire t:\$_*DFF*
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $lib {*}$dont_use
opt -purge

# Map logic
# Map for delay without ABC's own buffering; the placer's repair buffers the high-fanout nets.
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_PF)"
close $handle
setundef -zero
abc -liberty $lib {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS) \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# Flatten the units
# Give every mapped cell a public name first, so that flattening prefixes it with its unit's instance path and
# the netlist keeps that prefix.
yosys rename -enumerate -pattern cell_% t:*
setattr -mod -unset keep_hierarchy *
flatten
select -assert-none t:tg_*

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Check the kept nets
set kept_full [kept_wires]
set kept_after [wire_names $kept_full]
puts "synth: [llength $kept_full] kept nets: [join [lmap wire $kept_full {lindex [split $wire /] end}]]"
foreach name $kept_before {
  if {$name ni $kept_after} {
    error "kept net $name did not survive synthesis"
  }
}
foreach name $::env(KEEP_NETS) {
  if {![llength [lsearch -all -glob $kept_full *.$name]]} {
    error "no kept net named $name"
  }
}

# Report cells and area
set stat_args [list -liberty $lib]
foreach sram_lib $::env(SRAM_SLOW_LIBS) {
  lappend stat_args -liberty $sram_lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $out_dir/reports/synth_stat.json stat -json {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
