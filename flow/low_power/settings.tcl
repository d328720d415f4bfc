# drm_scanner low_power settings

source flow/config.tcl

# Clock trees
# Small cells and long segments: a buf_8 at the root of each tree, buf_2 and buf_4 below, and a buffer every 300 um,
# where the base flow placed one every 100 um. The tree builder's balance chains are kept for their delay only.
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_sink_buffer sg13g2_buf_4
set cts_cluster_diameter 100
set cts_buffer_distance 300
set cts_max_wire_length 400
set cts_delay_cell sg13g2_buf_2
# Leaf sizes by the load that each drives to 0.25 ns at slow from a 0.15 ns input slew, in pF, from the slow Liberty
set cts_size_loads {sg13g2_buf_2 0.0755 sg13g2_buf_4 0.1484 sg13g2_buf_8 0.3009}
set cts_branch_window 0.10
# Room on each leaf for one more flop 300 um away: 3 fF of clock pin and 43 fF of wire at the platform's 0.145 fF/um
set cts_leaf_reserve 0.046
# Window around the mean clock arrival for port registers at the tree stage, by clock
set cts_port_windows {core_clk 0.10 sample_clk 0.5 ring_clk 0.3}
