# drm_scanner functional ECO

source flow/config.tcl
source flow/lib/setup.tcl

# Revision settings
# Each ECO starts from the routed database of the revision before it. The watched registers are the ones whose
# input path the ECO lengthens, reported before and after: for ECO A, the state-zero metric of the trellis.
set previous_revision [dict get {eco_a base eco_ab eco_a} $revision]
set watched [dict get {eco_a {^u_viterbi\.metric\\\[[0-9]\\\]\$} eco_ab {}} $revision]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/$previous_revision/final.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/$revision"}]
set base_netlist $::env(ECO_BASE_NETLIST)
set patched_netlist $::env(ECO_NETLIST)
set base_chains $::env(ECO_CHAINS)
set reports $build_dir/reports
set spef_dir $build_dir/eco_parasitics
set work $output/eco
file mkdir $output $reports $spef_dir $work
set started [clock seconds]
puts "eco_functional: $revision, $input to $output"

source flow/lib/eco_measure.tcl

# Worst setup slack into the D pins of the watched registers, over the loaded corners
proc watched_slack {label} {
  global watched reports revision
  if {$watched eq ""} {
    return ""
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $watched [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend pins {*}[get_pins [$inst getName]/D]
    }
  }
  report_checks -to $pins -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
    > $reports/${revision}_watched_$label.rpt
  set slack 1e9
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  puts [format "eco_functional: watched path %s, %d pins, worst setup slack %.3f ns" $label [llength $pins] $slack]
  return $slack
}

# Measure the start database
extract_corners ${revision}_before $input
lassign [report_modes ${revision}_before $input] setup_before hold_before
puts [format "eco_functional: before, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_before \
  $hold_before]

# Open the database with sign-off's views at both corners
set_thread_count $threads
array set cell_lib [array get eco_cell_lib]
read_libraries
read_db $input
source $platform/setRC.tcl
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${revision}_before_$corner.spef
}
set ::clock_tree_built 1
read_mode func 1
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}
set watched_before [watched_slack before]

# Record cells and net pins
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins $cells_before]
set placed_before [dict size $cells_before]

# List the database for the comparison
set listing [open $work/database.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $listing "I\t[$inst getName]\t[$master getName]\t$x\t$y\t[$master getWidth]\t[$master getHeight]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $listing "T\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t[[$iterm getMTerm] getIoType]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    puts $listing "B\t[$bterm getName]\t[[$bterm getNet] getName]\t[$bterm getIoType]"
  }
}
foreach net [$block getNets] {
  puts $listing "N\t[$net getName]\t[$net getSigType]"
}
close $listing

# Compare the netlists and write the edits
exec python3 flow/lib/eco_patch.py --liberty $cell_lib(slow) --base $base_netlist --patched $patched_netlist \
  --database $work/database.tsv --chains $base_chains --revision $revision --edits $work/edits.tcl \
  --chains-out $output/scan_chains.txt --scan-flop sg13g2_sdfrbpq_1 \
  --fanout-limit $clock_fanout_limit >@ stdout 2>@ stderr

# Track the edits for incremental global routing
global_route -start_incremental

# Apply the edits
# Every net that loses a load goes on a list by name, so that the sweep below starts from it.
set freed {}
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc eco_connect {name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || $net eq "NULL"} {
    error "eco_functional: cannot connect $name/$pin to $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::freed [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
}
proc eco_port {name net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] ne "NULL"} {
    lappend ::freed [[$bterm getNet] getName]
    $bterm disconnect
  }
  $bterm connect [$block findNet $net_name]
}
proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::freed [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
source $work/edits.tcl

# Sweep cells left without load
# Antenna diodes count as no load, and go with the cell they served.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      return 1
    }
  }
  return 0
}
set swept {}
set emptied [lsort -unique $freed]
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed end]]
  set freed [lrange $freed 0 end-1]
  if {$net eq "NULL" || [has_load $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match sg13g2_*df* $master]} continue
  set driven_nets {}
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend driven_nets [$iterm getNet]
      set live [expr {$live || [has_load [$iterm getNet]]}]
    }
  }
  if {$live} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [[$iterm getNet] getName]
      lappend emptied [[$iterm getNet] getName]
    }
  }
  foreach driven $driven_nets {
    foreach iterm [$driven getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        lappend swept [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach driven $driven_nets {
    if {[llength [$driven getITerms]] == 0 && [llength [$driven getBTerms]] == 0} {
      odb::dbNet_destroy $driven
    }
  }
}
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set handle [open $work/swept.txt w]
puts $handle [join $swept \n]
close $handle
puts "eco_functional: swept [llength $swept] cells left without load"

# Check that every loaded net has a driver
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
  if {[has_load $net] && [$net getFirstOutput] eq "NULL"} {
    error "eco_functional: [$net getName] has loads and no driver"
  }
}
global_connect

# Legalize only new cells, every other cell locked
proc legalize_new {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new $cells_before

# Estimate the new nets, keeping the extraction of the others
# The extraction still names the swept nets, so its warnings about missing nets are muted.
suppress_message STA 1648
suppress_message STA 1650
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${revision}_before_$corner.spef
}
set watched_edited [watched_slack edited]

# Repair only nets that the edits touched
# Every other net is dont_touch here, so that the repairs cannot reach logic that the ECO left alone.
set touched {}
dict for {name signature} [net_pins [cell_states]] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
    dict set touched $name 1
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
puts "eco_functional: [dict size $touched] nets touched by the edits"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${revision}_before_$corner.spef
}
set eco_hold_cell sg13g2_dlygate4sd3_1
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000] {
  set pin [get_property $path endpoint]
  if {![dict exists $touched [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]]} continue
  puts [format "eco_functional: delay cell ahead of %s, hold slack %.3f ns" [get_full_name $pin] \
    [get_property $path slack]]
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name ${revision}_hold_$mended \
    -net_name ${revision}_hold_net_$mended
  incr mended
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# Give the SRAM pins and gates of changed nets the diodes that they lack
source flow/lib/macro_diodes.tcl
macro_diodes ${revision}_macro add 40.0
global_connect
set watched_repaired [watched_slack repaired]

# Count added, resized, removed and moved cells, listing them for the sign-off configuration
legalize_new $cells_before
set cells_after [cell_states]
set changes [open $work/changes.txt w]
set excepted {}
foreach kind {added resized moved removed} {
  set $kind 0
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    set kind added
  } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    set kind resized
  } elseif {$state ne [dict get $cells_before $name]} {
    set kind moved
  } else {
    continue
  }
  incr $kind
  puts $changes "$kind [lindex $state 0] $name"
  if {$kind eq "added" && [string match sg13g2_*df* [lindex $state 0]]} {
    lappend excepted $name
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed
    puts $changes "removed [lindex [dict get $cells_before $name] 0] $name"
    lappend excepted $name
  }
}
close $changes

# Write the frozen check's exceptions: every removed cell, and every new register, which is a new clock sink
# The names are TOML literal strings, because the database escapes the brackets of bus bits.
set handle [open $output/frozen_except.toml w]
puts $handle "except = \["
foreach name [lsort $excepted] {
  puts $handle "  '$name',"
}
puts $handle "\]"
close $handle
puts "eco_functional: $added cells added, $resized resized, $moved moved, $removed removed of $placed_before placed"

# Drop the wires of nets whose pins changed or moved
set rerouted 0
dict for {name signature} [net_pins $cells_after] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_functional: $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports/${revision}_congestion.rpt
detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
puts "eco_functional: detailed routing done"

# Repair antennas on the new wires with jumpers
# Once the edits above had destroyed cells, repair_antennas stopped with a segmentation fault in its diode placement
# (RepairAntennas::setDiodeLoc), so it only adds jumpers here and the diodes are placed below.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -jumper_only -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/${revision}_antennas.rpt

# Nets over the ratio in an antenna report
proc violating_nets {report} {
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line - name]} {
      set current $name
    } elseif {[string match "*(VIOLATED)*" $line] && $current ni $nets} {
      lappend nets $current
    }
  }
  close $handle
  return $nets
}

# Give each net still over the ratio a new diode at the centre of its gates, legalized, and route it again
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
set diode_round 0
while {[llength [set violating [violating_nets $reports/${revision}_antennas.rpt]]] > 0 && $diode_round < 2} {
  global_route -start_incremental
  set new_diodes {}
  foreach name $violating {
    set net [$block findNet $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr count
      }
    }
    set diode [odb::dbInst_create $block $diode_master eco_${revision}_diode_$diodes]
    $diode setLocation [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_functional: $name takes diode [$diode getName]"
    lappend new_diodes $diode
    incr diodes
  }

  # Legalize the new diodes alone, since every other cell is routed
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/${revision}_antennas.rpt
  incr diode_round
}
puts "eco_functional: [llength [violating_nets $reports/${revision}_antennas.rpt]] nets over the antenna ratio after\
  $rounds jumper rounds, $diode_round diode rounds and $diodes diodes"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the database and the DEF
write_db $output/final.odb
write_def $output/final.def
puts "eco_functional: wrote $output/final.odb, final.def and scan_chains.txt"

# Measure the result
extract_corners ${revision}_after $output/final.odb
file copy -force $spef_dir/${revision}_after.spef $output/final.spef
lassign [report_modes ${revision}_after $output/final.odb] setup_after hold_after
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${revision}_after_$corner.spef
}
set watched_after [watched_slack after]
puts [format "eco_functional: after, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_after \
  $hold_after]

# Draw the final layout
set lefs [list $tech_lef $cell_lef {*}[lmap kind $sram_kinds {string cat $kit/sg13g2_sram/lef/$kind.lef}]]
exec klayout -zz -r flow/lib/route_image.py -rd def_file=$output/final.def -rd lef_files=[join $lefs ,] \
  -rd png_file=$output/final.png
puts "eco_functional: wrote $output/final.png"

# Summarize the round
set handle [open $output/eco_summary.txt w]
foreach {label value} [list revision $revision start $input cells_added $added cells_resized $resized \
    cells_moved $moved cells_removed $removed placed_before $placed_before nets_rerouted $rerouted \
    setup_before $setup_before hold_before $hold_before setup_after $setup_after hold_after $hold_after \
    watched_before $watched_before watched_edited $watched_edited watched_repaired $watched_repaired \
    watched_after $watched_after minutes [expr {([clock seconds] - $started) / 60.0}]] {
  puts $handle [format "%-16s %s" $label $value]
  puts [format "eco_functional: %-16s %s" $label $value]
}
close $handle
