# drm_scanner scan shift mode

# Clocks
# The tester drives every clock port at 25 MHz, and the three clocks stay asynchronous to each other.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift with every clock gate open and the reset synchronizers bypassed, as the tester runs it.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Scan chains 0 to 7 (core_clk)
set core_reference [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 16.0 $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
set_output_delay {*}$core_reference -max 18.0 $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out

# Scan chain 8 (sample_clk)
set sample_reference [at_mean_arrival sample_clk]
set_input_delay {*}$sample_reference -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$sample_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$sample_reference -max 18.0 [get_ports {scan_out[8]}]
set_output_delay {*}$sample_reference -min 0.0 [get_ports {scan_out[8]}]

# Scan chain 9 (ring_clk)
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 16.0 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_reference -max 18.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[9]}]

# Functional ports
# They carry no shift data but stay constrained, with the 25 MHz budgets of the ring interface on their own clocks.
set sample_inputs [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid s_axis_sample_tlast s_axis_sample_tuser[*]}]
set_input_delay {*}$sample_reference -max 16.0 $sample_inputs
set_input_delay {*}$sample_reference -min 0.0 $sample_inputs
set_output_delay {*}$sample_reference -max 18.0 [get_ports {s_axis_sample_tready fe_*}]
set_output_delay {*}$sample_reference -min 0.0 [get_ports {s_axis_sample_tready fe_*}]

set_input_delay {*}$core_reference -max 16.0 [get_ports m_axis_event_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_axis_event_tready]
set_output_delay {*}$core_reference -max 18.0 [get_ports {m_axis_event_tdata[*] m_axis_event_tvalid m_axis_event_tlast}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {m_axis_event_tdata[*] m_axis_event_tvalid m_axis_event_tlast}]

set_input_delay {*}$ring_reference -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_reference -max 18.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Reset ports
# With the synchronizers bypassed each raw reset reaches every register of its domain directly. It is asserted
# asynchronously and held released during shift. Its input delay only starts the paths, which are bounded by the
# 40 ns period and need no hold check.
set_input_delay {*}$core_reference 0.0 [get_ports core_rst_n]
set_input_delay {*}$sample_reference 0.0 [get_ports sample_rst_n]
set_input_delay {*}$ring_reference 0.0 [get_ports ring_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n ring_rst_n}]

# Crossings between sample_clk and core_clk
# Chains never cross domains, and the functional crossings keep their synchronizers, so these paths are bounded by
# the common period and need no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Crossings between ring_clk and core_clk
# Same reason as above for the register ring's request and acknowledge.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
