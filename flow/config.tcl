# drm_scanner flow settings

# Design and run
set design drm_scanner
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set sdc_func constraints/drm_scanner_func.sdc
set sdc_shift constraints/drm_scanner_shift.sdc

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_kinds {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
# One revision of the cell Liberty serves synthesis, placement, the tree, repair, the timing ECO stage and the
# hand-off views: the platform's copy (revision 0.1.3), which is the one sign-off times with. The kit's newer
# revision (0.1.4) has the same cells and areas but larger pin capacitances.
set cell_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
set corners {slow fast}

# Synthesis
set clock_period_ps 9434
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_bank 8
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}
set synth_dont_use [concat $dont_use sg13g2_sdf*]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# The outline gives 46% over the core less the keep-out for the cell and macro area of the frozen netlist at
# placement start (1,634,390 um2): 2,580 x 1,612 um, a 1.6:1 die of 4,158,960 um2.
set die_width 2580
set die_height 1612
set core_margin 25
set keepout_width_share 0.35
set keepout_height_share 0.29
set macro_spacing 40
set macro_halo 20
set south_row_start 160
set utilization_target 46
set utilization_tolerance 0.2

# Pins
set pins_west {s_axis_sample_* fe_* sample_clk sample_rst_n}
set pins_south_window {ring_* m_axis_event_* scan_* test_mode ring_clk ring_rst_n}
set pins_core {core_clk core_rst_n}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Scan
set scan_chains(core_clk) 8
set scan_chains(sample_clk) 1
set scan_chains(ring_clk) 1
set scan_first_chain(core_clk) 0
set scan_first_chain(sample_clk) 8
set scan_first_chain(ring_clk) 9

# Power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
# TopMetal1 straps: the narrowest width that takes a two-cut TopVia1 array with its enclosure, at the widest pitch
# that still crosses the narrowest SRAM (236.8 um) twice; the derivation is in the specification's Power section.
set top_strap_width 2.2
set top_strap_pitch 113.4
set top_strap_offset 56.7

# Placement
set place_density 0.60
set port_buffer sg13g2_buf_4
set case_analysis_ports {scan_en test_mode}
set routing_layers Metal2-Metal5
set slew_margin 20
set cap_margin 20

# Clock trees
# Leaves carry at most 6 sinks, so that flops added by a later ECO fit under the kit's fanout limit of 8.
set cts_leaf_fanout 6
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_max_wire_length 300
set clock_fanout_limit 8
set cts_split_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set sram_clock_lead 1.0
set sram_clock_buffer sg13g2_buf_4
set sram_tap_radius 800
set hold_margin 0.1
set setup_margin 0.0

# Routing
set routing_adjustment(Metal2) 0.65
set routing_adjustment(Metal3) 0.5
set routing_adjustment(Metal4) 0.15
set routing_adjustment(Metal5) 0.15
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set route_threads 8

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/rcx_patterns.rules
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

# Timing ECO
# The ECO times with the same cell Liberty as the flow, the one sign-off reads.
array set eco_cell_lib [array get cell_lib]
set eco_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Sign-off extracts once and scales only the capacitance for each corner, by the factors below.
set eco_capacitance_scale(slow) 1.12
set eco_capacitance_scale(fast) 0.88
# The ECO times as sign-off does, so it takes half the hold margin of the earlier repairs.
set eco_hold_margin 0.05
set eco_setup_margin 0.0
