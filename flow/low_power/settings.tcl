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
# Clock-wire resistance (kOhm/um) and capacitance (pF/um) for the tree stage's placement estimate
# The platform's clock-wire resistance (2.49e-3) is that of Metal2. With it, the register clock arrivals of the second
# build at the tree stage differed from those at final by 0.101 ns rms once each set's mean was taken off: the long,
# wire-bound branches got earlier after routing and the chain-bound ones later, and the skew grew from 0.939 to 1.082
# ns. These values lie near the kit's Metal4 and Metal5 (0.63e-3 and 0.68e-3 kOhm/um, 1.66e-4 and 0.86e-4 pF/um), and
# on the same database they left 0.058 ns rms and put the mean arrival 0.015 ns from the extracted one (3.881 ns
# against 3.896 ns, where the platform's values gave 4.137 ns).
set cts_clock_wire_rc {0.65e-3 1.3e-4}
