# drm_scanner low_power timing ECO
# The base flow's timing ECO stage, which the released revisions keep unchanged, with one repair more: SRAM input
# pins over their slew limit in sign-off's views and extraction get a buffer of their own.

source flow/config.tcl
source flow/lib/setup.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/drm_scanner/base/final.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/$revision"}]
set reports $build_dir/reports
set spef_dir $build_dir/eco_parasitics
file mkdir $output $reports $spef_dir
puts "eco_timing: $input to $output"

source flow/lib/eco_measure.tcl

# Measure the routed database
extract_corners before $input
lassign [report_modes before $input] setup_before hold_before
puts [format "eco_timing: before, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_before $hold_before]

# Open the database with sign-off's views at both corners
# The SPEF is read ahead of the constraints, because the port budgets take the registers' clock arrival from it.
set_thread_count $threads
array set cell_lib [array get eco_cell_lib]
read_libraries
read_db $input
source $platform/setRC.tcl
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $spef_dir/before_$corner.spef
}
set ::clock_tree_built 1
read_mode func 1
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}

# Record cells and net pins
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins $cells_before]

# Track the edits for incremental global routing
global_route -start_incremental

# Bring every port register near its clock's mean arrival
# The port budgets count from the mean clock arrival over all registers of a clock, and sign-off allows each port
# register 0.5 ns from it on core_clk. The tree stage leaves them within 0.15 ns, and this stage mends the drift of
# routing with a window of 0.3 ns, and of 0.7 and 1.5 ns on the slower clocks.
source flow/lib/clock_tree.tcl
set retapped 0
foreach {clock_name window} {core_clk 0.3 sample_clk 1.5 ring_clk 0.7} {
  incr retapped [balance_port_registers $clock_name eco_timing $window 200.0 7 sg13g2_buf_1 0.12 0]
}

# Buffer the outputs that sign-off's extraction loads past their capacitance limit
# The flow repairs with its own estimates, which read the load of an SRAM output a few percent under sign-off's.
# Each such output gets a buffer 5 um from its pin that takes over every load.
set corner_report [sta::redirect_string_begin; report_check_types -max_capacitance -violators; sta::redirect_string_end]
set buffered 0
foreach line [split $corner_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin_name]} continue
  set driver [get_pins $pin_name]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name capacitance_buffer_$buffered \
    -net_name capacitance_net_$buffered
  set iterm [sta::sta_to_db_pin $driver]
  lassign [$iterm getAvgXY] - x y
  set offset 0
  set owner [$iterm getInst]
  if {[[$owner getMaster] isBlock]} {
    set offset [expr {$y >= [[$owner getBBox] yMax] - 1000 ? 5000 : -5000}]
  }
  set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
  $buffer setLocation $x [expr {$y + $offset}]
  $buffer setPlacementStatus PLACED
  puts "eco_timing: $pin_name over its capacitance limit, buffered"
  incr buffered
}
incr retapped $buffered

# Buffer the SRAM inputs that sign-off's views and extraction drive past their slew limit
# The third build of this revision left A_DIN[8] of the table SRAM at 0.622 ns and A_WEN of the deinterleaver SRAM at
# 0.604 ns at slow, against 0.595 ns, behind a scan flop and a nor2_1 with long wires. The flow's own repair judged
# them on its own estimate. Each such pin gets a buffer 5 um from it that drives the pin alone.
set slew_report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
set slew_buffered 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin_name]} continue
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set owner [$iterm getInst]
  if {![[$owner getMaster] isBlock] || [get_property $pin direction] ne "input"} {
    puts "eco_timing: $pin_name over its slew limit, not an SRAM input, left to repair"
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -buffer_name slew_buffer_$slew_buffered \
    -net_name slew_net_$slew_buffered
  lassign [$iterm getAvgXY] - x y
  set offset [expr {$y >= [[$owner getBBox] yMax] - 1000 ? 5000 : -5000}]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  $buffer setLocation $x [expr {$y + $offset}]
  $buffer setPlacementStatus PLACED
  puts "eco_timing: $pin_name over its slew limit, buffered"
  incr slew_buffered
}
incr retapped $slew_buffered

# Pass the database on unchanged when it already meets the margins and no register moved
if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $retapped == 0} {
  file copy -force $input $output/final.odb
  file copy -force $spef_dir/before.spef $output/final.spef
  set def [file rootname $input].def
  if {[file exists $def]} {
    file copy -force $def $output/final.def
  } else {
    read_db $input
    write_def $output/final.def
  }
  set lefs [list $tech_lef $cell_lef {*}[lmap kind $sram_kinds {string cat $kit/sg13g2_sram/lef/$kind.lef}]]
  exec klayout -zz -r flow/lib/route_image.py -rd def_file=$output/final.def -rd lef_files=[join $lefs ,] \
    -rd png_file=$output/final.png
  puts "eco_timing: nothing to repair, copied $input to $output"
  exit
}

# Repair setup if it fails, then hold with margin
if {$setup_before < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# Mend endpoints that repair_timing left under the margin
# repair_timing swaps the extracted parasitics of every net that it tries for placement estimates, which can hide a
# miss, so the extraction is read again and each endpoint still short gets a delay cell of its own.
foreach corner $corners {
  read_spef -corner $corner $spef_dir/before_$corner.spef
}
set eco_hold_cell sg13g2_dlygate4sd3_1
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000] {
  set pin [get_property $path endpoint]
  puts [format "eco_timing: delay cell ahead of %s, hold slack %.3f ns" [get_full_name $pin] [get_property $path slack]]
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}

# Give the SRAM pins and gates of buffered nets the diodes that they lack
source flow/lib/macro_diodes.tcl
macro_diodes eco_timing add 40.0
global_connect
puts [format "eco_timing: repaired, setup WNS %.3f ns, hold WNS %.3f ns over both corners, new nets unextracted" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Count new, resized and removed cells
set cells_after [cell_states]
set added 0
set resized 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
puts "eco_timing: $added cells added, $resized resized, $removed removed"

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of nets whose pins changed or moved
set changed 0
dict for {name signature} [net_pins [cell_states]] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco_timing: $changed nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports/eco_timing_congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_timing_route_drc.rpt -verbose 1
puts "eco_timing: detailed routing done"

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/eco_timing_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/eco_timing_antennas.rpt
set_thread_count $threads

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the database and the DEF
write_db $output/final.odb
write_def $output/final.def
puts "eco_timing: wrote $output/final.odb and final.def"

# Measure the result
extract_corners after $output/final.odb
file copy -force $spef_dir/after.spef $output/final.spef
puts "eco_timing: wrote $output/final.spef"
lassign [report_modes after $output/final.odb] setup_after hold_after
puts [format "eco_timing: after, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_after $hold_after]

# Draw the final layout
set lefs [list $tech_lef $cell_lef {*}[lmap kind $sram_kinds {string cat $kit/sg13g2_sram/lef/$kind.lef}]]
exec klayout -zz -r flow/lib/route_image.py -rd def_file=$output/final.def -rd lef_files=[join $lefs ,] \
  -rd png_file=$output/final.png
puts "eco_timing: wrote $output/final.png"
