# drm_scanner detailed routing and final database

source flow/config.tcl
source flow/lib/setup.tcl
open_stage global_route
set ::clock_tree_built 1
read_mode func 1
set reports $build_dir/reports
file mkdir $reports

# Route in detail
set_thread_count $route_threads
set_routing_layers -signal $routing_layers -clock $routing_layers
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "finish: detailed routing done"

# Repair antennas left by the router
# Each round reroutes the changed nets, so the rounds are capped.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/final_antennas.rpt
source flow/lib/macro_diodes.tcl
macro_diodes macro count 40.0

# Fill the rows
# Decap cells are left out because they break Metal1 spacing (M1.b) on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the routed database and its DEF
# The timing ECO stage reads them and writes the final database, its SPEF and picture.
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
puts "finish: wrote $build_dir/routed.odb and routed.def"
