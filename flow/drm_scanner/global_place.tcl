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

# Move cells out of the keep-out
# The placer honours the keep-out's blockage for the netlist's cells, but a buffer that its timing repair adds can
# stand with its centre just inside. Each cell whose centre lies inside moves across the nearer of the keep-out's
# west and south edges, one micron clear of it, and detailed placement legalizes it there.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [lmap value [keepout_box] {expr {round($value * $unit)}}] keep_x1 keep_y1
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $keep_x1 || $y <= $keep_y1} continue
  if {$x - $keep_x1 <= $y - $keep_y1} {
    $inst setLocation [expr {$keep_x1 - [$box getDX] - $unit}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {$keep_y1 - [$box getDY] - $unit}]
  }
  puts "global_place: moved [$inst getName] out of the keep-out"
  incr moved
}
puts "global_place: moved $moved cells out of the keep-out"

# Stitch the scan chains in placement order
stitch_scan_chains $build_dir/scan_chains.txt

save_stage global_place
