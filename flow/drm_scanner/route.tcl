# drm_scanner global routing

source flow/config.tcl
source flow/lib/setup.tcl
open_stage cts
set ::clock_tree_built 1
read_mode func 1
set_dont_use $dont_use
set reports $build_dir/reports
file mkdir $reports

# Set routing layers and the congestion model
# Metal2 is derated most, because crowding it slows detailed routing far more than it helps global routing.
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}

# Put a diode beside each SRAM input and each gate that an SRAM output drives, and legalize them
source flow/lib/macro_diodes.tcl
macro_diodes macro add 12.0
detailed_placement
global_connect
check_placement -verbose

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
puts "route: global routing done"

# Repair setup and hold with global-route parasitics
estimate_parasitics -global_routing
puts [format "route: before repair setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize the repairs and route their nets again
# The repairs can buffer an SRAM net, so its pins and gates are given the diodes that they then lack.
global_route -start_incremental
macro_diodes macro add 40.0
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Repair antennas
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt
global_connect
macro_diodes macro count 40.0

# Report timing with global-route parasitics
estimate_parasitics -global_routing
puts [format "route: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns over both corners" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

write_guides $build_dir/route.guide
save_stage global_route
