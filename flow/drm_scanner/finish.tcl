# drm_scanner detailed routing and final database

source flow/config.tcl
source flow/lib/setup.tcl
open_stage global_route
set ::clock_tree_built 1
read_mode func 1
set reports $build_dir/reports
set final_dir $build_dir/$revision
file mkdir $reports $final_dir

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

# Fill the rows
# Decap cells are left out because they break Metal1 spacing (M1.b) on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the database and the DEF
# Both are written before extraction, which drops the router's patches.
write_db $final_dir/final.odb
write_def $final_dir/final.def
puts "finish: wrote $final_dir/final.odb and final.def"

# Draw the routed layout
set lefs [list $tech_lef $cell_lef {*}[lmap kind $sram_kinds {string cat $kit/sg13g2_sram/lef/$kind.lef}]]
exec klayout -zz -r flow/lib/route_image.py -rd def_file=$final_dir/final.def -rd lef_files=[join $lefs ,] \
  -rd png_file=$final_dir/final.png
puts "finish: wrote $final_dir/final.png"

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/final.spef
puts "finish: wrote $final_dir/final.spef"
