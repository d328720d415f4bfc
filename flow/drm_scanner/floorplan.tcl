# drm_scanner floorplan

source flow/config.tcl
source flow/lib/setup.tcl
set_thread_count $threads

# Read the netlist
read_views
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_mode func
source $platform/setRC.tcl

# Remove synthesis buffers
remove_buffers
puts "floorplan: [llength [get_cells *]] instances after buffer removal"

# Set the outline
# The core corner is snapped to the site width and the row height, which the Metal1 and Metal2 tracks divide.
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set unit [$block getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($unit)}]
set row_height [expr {[$site getHeight] / double($unit)}]
set core_x1 [expr {round($core_margin / $site_width) * $site_width}]
set core_y1 [expr {round($core_margin / $row_height) * $row_height}]
set core_x2 [expr {$die_width - $core_x1}]
set core_y2 [expr {$die_height - $core_y1}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] \
  -site CoreSite
set core [$block getCoreArea]
set core_x2 [expr {[$core xMax] / double($unit)}]
set core_y2 [expr {[$core yMax] / double($unit)}]
puts [format "floorplan: die %g x %g um, core (%.2f, %.2f) to (%.2f, %.2f)" $die_width $die_height $core_x1 $core_y1 \
  $core_x2 $core_y2]

# Add routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Block the keep-out for cells and for wires on every layer
lassign [keepout_box] keep_x1 keep_y1 keep_x2 keep_y2
create_blockage -region [list $keep_x1 $keep_y1 $keep_x2 $keep_y2]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [expr {round($keep_x1 * $unit)}] [expr {round($keep_y1 * $unit)}] \
    [expr {round($keep_x2 * $unit)}] [expr {round($keep_y2 * $unit)}]
}
puts "floorplan: keep-out ($keep_x1, $keep_y1) to ($keep_x2, $keep_y2)"

# Snap a macro corner to the site grid in x and to the rows in y
proc snap_x {x rounding} {
  global site_width
  set sites [tcl::mathfunc::$rounding [expr {$x / $site_width + ($rounding eq "floor" ? 1e-6 : -1e-6)}]]
  return [expr {round($sites * $site_width * 1000) / 1000.0}]
}
proc snap_y {y} {
  global core_y1 row_height
  return [expr {$core_y1 + floor(($y - $core_y1) / $row_height + 1e-6) * $row_height}]
}

# Place the north row from the west, pins facing south
set x $core_x1
foreach wrapper {u_ring_lo u_ring_hi u_fft_ram} {
  set inst [macro_instance $wrapper]
  set width [expr {[[$inst getMaster] getWidth] / double($unit)}]
  set height [expr {[[$inst getMaster] getHeight] / double($unit)}]
  set x [snap_x $x ceil]
  place_macro -macro_name [$inst getName] -location [list $x [snap_y [expr {$core_y2 - $height}]]] -orientation R0
  set x [expr {$x + $width + $macro_spacing}]
}
if {$x > $keep_x1} {
  error "floorplan: the north row reaches the keep-out"
}

# Place the south row from the pin window, pins facing north
set x $south_row_start
foreach wrapper {u_table_ram u_gain_ram u_deint_ram} {
  set inst [macro_instance $wrapper]
  set width [expr {[[$inst getMaster] getWidth] / double($unit)}]
  set x [snap_x $x ceil]
  place_macro -macro_name [$inst getName] -location [list $x $core_y1] -orientation MX
  set x [expr {$x + $width + $macro_spacing}]
}

# Frame the trellis with the survivor macros in the east
# u_surv_lo sits in the south-east corner facing north, u_surv_hi under the keep-out facing south.
set inst [macro_instance u_surv_lo]
set width [expr {[[$inst getMaster] getWidth] / double($unit)}]
set height [expr {[[$inst getMaster] getHeight] / double($unit)}]
set surv_x [snap_x [expr {$core_x2 - $width}] floor]
if {$surv_x < $x} {
  error "floorplan: u_surv_lo overlaps the south row"
}
place_macro -macro_name [$inst getName] -location [list $surv_x $core_y1] -orientation MX
set inst [macro_instance u_surv_hi]
place_macro -macro_name [$inst getName] -location [list $surv_x [snap_y [expr {$keep_y1 - $macro_spacing - $height}]]] \
  -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] {*}[lrange [instance_box $inst] 0 1]]
  }
}

# Cut rows under the macros with their halos
# The kit has no well-tap or end-cap cells, so this is all the tap stage does.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Trim the rows at the keep-out
# cut_rows only cuts around macros, so rows that reach into the keep-out are rebuilt to end at its west edge.
set keep_x1_dbu [expr {round($keep_x1 * $unit)}]
set keep_y1_dbu [expr {round($keep_y1 * $unit)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keep_x1_dbu || [$box yMax] <= $keep_y1_dbu} continue
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {($keep_x1_dbu - [$box xMin]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# Place pins by edge
# West pins stay below u_ring_lo, whose Metal1 to Metal4 obstructions they could not cross.
lassign [instance_box [macro_instance u_ring_lo]] - ring_y1
lassign [instance_box [macro_instance u_table_ram]] table_x1
lassign [instance_box [macro_instance u_gain_ram]] - - gain_x2
lassign [instance_box [macro_instance u_deint_ram]] deint_x1
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:$core_y1-[expr {$ring_y1 - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $pins_south_window] -region bottom:10-[expr {$table_x1 - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $pins_core] -region bottom:[expr {$gain_x2 + 10}]-[expr {$deint_x1 - 10}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 0 -min_distance 1
puts "floorplan: [llength [get_ports *]] pins placed"

save_stage floorplan
