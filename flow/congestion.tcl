# Global-route congestion estimate
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
source flow/macro_routing.tcl
read_db $out_dir/placed.odb
file mkdir $out_dir/reports

# Set the routing layers and their derating
# Metal2 carries most pin access and the macro pins, so it keeps the least capacity. The vertical layers are the
# scarce ones, since the macros close them across most of the array, so the cuts stay moderate.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
close_macros

# Route globally and report the overflow
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/congestion.rpt
if {![file exists $out_dir/reports/congestion.rpt]} {
  set handle [open $out_dir/reports/congestion.rpt w]
  puts $handle "no congested global-route cells"
  close $handle
}
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $out_dir/reports/congestion.png
puts "congestion: wrote $out_dir/reports/congestion.rpt and congestion.png"
