# drm_scanner hand-off views

source flow/config.tcl
source flow/lib/setup.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/$revision/views"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
file mkdir $views_dir

# Name the kit's typical views
set sram_suffix(typ) typ_1p20V_25C

# Scale the capacitance for each corner as the block was closed
# The kit's only calibrated OpenRCX rules are nominal, so the slow and fast views take its extraction with the
# capacitance scaled by the factors that the timing ECO and sign-off use, and the resistance unchanged.
set capacitance_scale(typ) 1.0
set capacitance_scale(slow) $eco_capacitance_scale(slow)
set capacitance_scale(fast) $eco_capacitance_scale(fast)

if {$corner ne ""} {
  if {![info exists capacitance_scale($corner)]} {
    error "views: unknown corner $corner"
  }
  open_stage $revision/final $corner
  set ::clock_tree_built 1

  # Extract the corner's parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
  write_spef $views_dir/${design}_$corner.spef
  puts "views: wrote ${design}_$corner.spef, capacitance times $capacitance_scale($corner)"

  # Read the functional constraints without their input drivers
  # The SoC times its own drivers against the pin capacitance of the model. write_timing_model would count the
  # sg13g2_buf_4 of the constraints once more, on a clock port in every arc and on a data input in its setup and hold
  # arcs, where it shortens the hold requirement. Every other constraint of the mode is kept.
  rename set_driving_cell set_driving_cell_of_constraints
  proc set_driving_cell {args} {}
  read_mode func
  rename set_driving_cell {}
  rename set_driving_cell_of_constraints set_driving_cell
  read_spef $views_dir/${design}_$corner.spef

  # Write the timing model
  set liberty $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

  # Declare the supplies as power and ground pins
  # write_timing_model lists VDD and VSS as plain inputs, which a timer at the SoC would take for signal pins.
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set changes [regsub {(\n *nom_voltage *: *([0-9.]+);)} $text "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);" text]
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    incr changes [regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $text "pg_pin($pin) \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}" text]
  }
  if {$changes != 3} {
    error "views: $liberty has no supply pins or nominal voltage to declare"
  }
  set handle [open $liberty w]
  puts -nonewline $handle $text
  close $handle
  puts "views: wrote ${design}_$corner.lib"
  exit
}

if {$mode ne ""} {
  open_stage $revision/final
  set ::clock_tree_built 1

  # Write the mode's constraints as the block was closed
  read_mode $mode
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  puts "views: wrote ${design}_$mode.sdc"
  exit
}

open_stage $revision/final
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Open the keep-out
# Its obstructions on every layer only fence the block's own router. Left in, they would close the corner that the PLL
# is placed in and put an obstruction on TopMetal2.
set keepout [lmap value [keepout_box] {expr {round($value * $unit)}}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Cover the block's routing layers outside the keep-out
# The SoC routes over the block on TopMetal2 only, so Metal1 to Metal5 are closed outright instead of leaving gaps
# between the block's own shapes.
lassign $keepout keep_x1 keep_y1
set die [$block getDieArea]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $keep_y1
  odb::dbObstruction_create $block $layer [$die xMin] $keep_y1 $keep_x1 [$die yMax]
}

# Write the abstract
write_abstract_lef $views_dir/$design.lef
puts "views: wrote $design.lef"

# Write the netlists
write_verilog -remove_cells $fill_cells $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
puts "views: wrote $design.v and ${design}_pg.v"
