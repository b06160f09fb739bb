# Power grid
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/floorplan.odb
set block [ord::get_db_block]

# Connect the supply pins
# The SRAMs name their supplies VDD!, VDDARRAY! and VSS!; the array supply shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# TopMetal1 carries the block's supply pins; TopMetal2 stays free for the chip's straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset $::env(TOP_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Metal5 stripes cross the SRAM supply pins, which run upright on Metal4, and reach the TopMetal1 straps above.
# VDD! and VDDARRAY! start 45.5 um above the pin edge, so the stripes start with ground and the first VDD stripe lies
# above that line in either orientation, even on the 64.36 um high normal-equation memory.
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset $::env(MACRO_STRAP_OFFSET) -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Check every supply pin
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "pdn: $open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "pdn: every supply pin is connected"

# Save the grid
write_db $out_dir/pdn.odb.tmp
file rename -force $out_dir/pdn.odb.tmp $out_dir/pdn.odb
puts "pdn: wrote $out_dir/pdn.odb"
