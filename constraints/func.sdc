# Blowhole-DEM function mode

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-Lite clock
# It comes from the same divider as clk with rising edges aligned, so the two
# clocks are timed together and a path between them gets one core period.
create_clock -name s_axil_aclk -period 20.0 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 0.6 [get_clocks s_axil_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks s_axil_aclk]

# Skew budget between the clock pins
# The chip may bring either clock to the block's registers up to 0.20 ns
# after the other. The budget is uncertainty between the two clocks, which
# replaces each clock's own on those paths, so setup keeps the capturing
# clock's own uncertainty as well.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axil_aclk] -setup 0.8
set_clock_uncertainty -from [get_clocks s_axil_aclk] -to [get_clocks clk] -setup 0.5
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axil_aclk] -hold 0.25
set_clock_uncertainty -from [get_clocks s_axil_aclk] -to [get_clocks clk] -hold 0.25

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan shift off
# Holding scan_en low keeps the scan multiplexers on their data inputs and
# leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival s_axil_aclk]

# Sample input
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser}]
set_input_delay {*}$core_outside -max 3.5 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Carrier output
set carrier_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_outside -max 4.5 $carrier_outputs
set_output_delay {*}$core_outside -min 0.0 $carrier_outputs

# Core reset and scan
# Chain 6 holds the AXI4-Lite port's flops, so its scan ports are timed on
# that port's clock.
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[7]}]
set_input_delay {*}$core_outside -max 3.5 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 10.0 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 9.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# AXI4-Lite scan chain, 35% of the period in and 45% out
set_input_delay {*}$axil_outside -max 7.0 [get_ports {scan_in[6]}]
set_input_delay {*}$axil_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$axil_outside -max 9.0 [get_ports {scan_out[6]}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {scan_out[6]}]
