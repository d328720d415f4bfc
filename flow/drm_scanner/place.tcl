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
