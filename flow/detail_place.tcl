# Detailed placement
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
read_db $out_dir/spares.odb
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Estimate the wires
source flow/wire_rc.tcl
source flow/spare_reach.tcl
set_wire_estimate
estimate_parasitics -placement

# Repair the nets the spare cells joined
# scan_en and test_mode are left free while the nets are repaired, so that their new loads are buffered too, and are
# held off again for the setup repair, which would otherwise chase the reset bypass of the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow corner
repair_timing -setup
global_connect

# Legalize
# The spare groups stay where the spare stage put them: left free, the legalizer moved one group's cells up to 55 um
# apart to make room for the repairs' buffers.
legalize_holding_spares
optimize_mirroring

# Pull stray cells back into the spares' reach (flow/spare_reach.tcl)
pull_into_spare_reach detail_place
check_placement -verbose

# Check the supplies of the placed cells
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the placement
write_db $out_dir/placed.odb.tmp
file rename -force $out_dir/placed.odb.tmp $out_dir/placed.odb
puts "detail_place: wrote $out_dir/placed.odb"
