# DRM background ensemble scanner: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # the block's grid on Metal5 and TopMetal1

# Clocks: core 106 MHz, sample 12.288 MHz, ring 25 MHz; scan shift 25 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.434
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 81.380
uncertainty_ns = [0.05, 2.442]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode
[[timing.port]]
name = "s_axis_sample_*"
modes = ["func"]
input_ns = [0.0, 35.0]
output_ns = [0.0, 37.0]

[[timing.port]]
name = "fe_*"
modes = ["func"]
output_ns = [0.0, 37.0]

[[timing.port]]
name = "m_axis_event_tready"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "m_axis_event_*"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# Port budgets, scan shift: the 25 MHz budgets of the ring interface
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the trellis: steps per 1,000 core cycles (32 ACS units give 500)
[[goal]]
figure = "bench_trellis_steps_per_kcycle"
min = 495

# Outline fixed at RTL freeze: a 1.6:1 die whose core less the keep-out holds the frozen netlist's
# cell and macro area (1,634,390 um2 at placement start) at 46% (45.8 to 46.2%), about 2,580 x 1,612 um
[[goal]]
figure = "die_area_um2"
min = 4138000
max = 4174000
