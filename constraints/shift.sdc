# Blowhole-DEM scan shift mode

# Clocks
# Both clock ports carry the 25 MHz shift clock, rising edges aligned.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name s_axil_aclk -period 40.0 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Skew budget between the clock pins, as in function mode
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axil_aclk] -setup 0.5
set_clock_uncertainty -from [get_clocks s_axil_aclk] -to [get_clocks clk] -setup 0.5
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axil_aclk] -hold 0.25
set_clock_uncertainty -from [get_clocks s_axil_aclk] -to [get_clocks clk] -hold 0.25

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan shift on
# Holding scan_en high times the chains through the scan inputs of the flops
# and forces every clock gate open, as during a shift.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, 35% of the period in and 45% out
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival s_axil_aclk]
set input_budget [expr {0.35 * 40.0}]
set output_budget [expr {0.45 * 40.0}]

# Core ports
# Chain 6 holds the AXI4-Lite port's flops and is timed with that port.
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7] s_axis_tvalid s_axis_tdata[*] s_axis_tuser}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[7] m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_input_delay {*}$core_outside -max $input_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $output_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AXI4-Lite ports
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[6]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[6]}]
set_input_delay {*}$axil_outside -max $input_budget $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max $output_budget $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs
