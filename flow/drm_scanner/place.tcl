# drm_scanner placement repair and legalization

source flow/config.tcl
source flow/lib/setup.tcl
open_stage global_place
read_mode func 1
set_dont_use $dont_use
set_routing_layers -signal $routing_layers

# Split the tie nets
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# Buffer every port
# buffer_ports leaves out the inputs that the mode holds by case analysis, so those get a buffer of their own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port_name $case_analysis_ports {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$port_name \
    -net_name ${port_name}_buffered
}
puts "place: ports buffered"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_connect
puts "place: [llength [get_cells *]] instances after repair_design"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
puts [format "place: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns over both corners" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage placed
