# drm_scanner functional mode

# Clocks
create_clock -name core_clk -period 9.434 [get_ports core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name sample_clk -period 81.380 [get_ports sample_clk]
set_clock_uncertainty -setup 2.442 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift and the reset bypass off, which is what the functional mode means.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Sample stream and front-end corrections (sample_clk)
set sample_reference [at_mean_arrival sample_clk]
set sample_inputs [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid s_axis_sample_tlast s_axis_sample_tuser[*]}]
set_input_delay {*}$sample_reference -max 35.0 $sample_inputs
set_input_delay {*}$sample_reference -min 0.0 $sample_inputs
set sample_outputs [get_ports {s_axis_sample_tready fe_*}]
set_output_delay {*}$sample_reference -max 37.0 $sample_outputs
set_output_delay {*}$sample_reference -min 0.0 $sample_outputs

# Event stream (core_clk)
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 4.2 [get_ports m_axis_event_tready]
set_input_delay {*}$core_reference -min 0.0 [get_ports m_axis_event_tready]
set_output_delay {*}$core_reference -max 4.7 [get_ports {m_axis_event_tdata[*] m_axis_event_tvalid m_axis_event_tlast}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {m_axis_event_tdata[*] m_axis_event_tvalid m_axis_event_tlast}]

# Register ring (ring_clk)
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_reference -max 18.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan ports
# The chains are idle in this mode. Their ports keep the shift budgets' share of each chain's own clock period
# (40% in, 45% out), so that no endpoint is left unconstrained.
set_input_delay {*}$core_reference -max 3.774 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_reference -max 4.245 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$sample_reference -max 32.552 [get_ports {scan_in[8]}]
set_input_delay {*}$sample_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$sample_reference -max 36.621 [get_ports {scan_out[8]}]
set_output_delay {*}$sample_reference -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring_reference -max 16.0 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_reference -max 18.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[9]}]

# Reset ports
# Each raw reset is asserted asynchronously and only reaches two-stage synchronizers. Its input delay only starts
# the paths, which are bounded by the fastest clock that the reset reaches and need no hold check.
set_input_delay {*}$core_reference 0.0 [get_ports core_rst_n]
set_input_delay {*}$sample_reference 0.0 [get_ports sample_rst_n]
set_input_delay {*}$ring_reference 0.0 [get_ports ring_rst_n]
set_max_delay 9.434 -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n ring_rst_n}]

# Crossings between sample_clk and core_clk
# The asynchronous FIFO's Gray pointers and the corrections' four-phase handshake pass through synchronizers and their
# held words are stable when read, so these paths are bounded by the faster period and need no hold check.
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Crossings between ring_clk and core_clk
# Register accesses cross as held address and data with a four-phase request and acknowledge through synchronizers,
# so these paths are bounded by the faster period and need no hold check.
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
