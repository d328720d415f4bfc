# drm_scanner global placement

source flow/config.tcl
source flow/lib/setup.tcl
source flow/lib/scan_chains.tcl
open_stage pdn
read_mode func 1
set_dont_use $dont_use

# Set routing layers and the congestion model
# Lower layers are derated more because Metal2 crowds first on this kit, and routing then takes far longer.
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Place with timing and routability weighting
# Timing weighting keeps the trellis loop short, and routability weighting spreads cells at the macro pin edges.
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
global_connect
puts "global_place: placed [llength [get_cells *]] instances"

# Stitch the scan chains in placement order
stitch_scan_chains $build_dir/scan_chains.txt

save_stage global_place
