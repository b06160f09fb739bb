# Trammel-GFS scan shift mode

# Shift clocks
# The tester drives both clock ports at 25 MHz in phase, and each chain holds the flip-flops of one clock only.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name lite_clk -period 40.0 [get_ports lite_clk]

# Clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Port skew between the clocks
# The chip may deliver the two clock edges up to 0.2 ns apart either way, so every path between the clocks carries
# that skew on top of its own margin.
foreach {from to} {clk lite_clk lite_clk clk} {
  set_clock_uncertainty -setup 0.46 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.25 -from [get_clocks $from] -to [get_clocks $to]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift with the clock gates open and the reset synchronizers bypassed, so every flip-flop shifts on its port clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

# Scan ports
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$lite_clock -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$lite_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite_clock -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$lite_clock -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# The tester holds the functional inputs steady and ignores the outputs while shifting; half a period covers them.
set core_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast corner_data[*] corner_valid
  m_axis_mod_tready}]
set core_outputs [get_ports {s_axis_pix_tready corner_ready m_axis_mod_tdata[*] m_axis_mod_tvalid m_axis_mod_tlast
  m_axis_mod_tuser}]
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$lite_clock -max 20.0 $lite_inputs
set_input_delay {*}$lite_clock -min 0.0 $lite_inputs
set_output_delay {*}$lite_clock -max 20.0 $lite_outputs
set_output_delay {*}$lite_clock -min 0.0 $lite_outputs

# Reset ports
# test_mode passes each reset port straight to its domain's clear pins, which the tester holds through whole shift
# cycles, so the ports are bounded by half a period to those pins and carry no hold check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock lite_clk 0.0 [get_ports lite_rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
