# drm_scanner metal-only ECO

source flow/config.tcl
source flow/lib/setup.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set base_netlist $::env(ECO_BASE_NETLIST)
set patched_netlist $::env(ECO_NETLIST)
set base_chains $::env(ECO_CHAINS)
set reports $build_dir/reports
set spef_dir $build_dir/eco_parasitics
set work $output/eco
file mkdir $output $reports $spef_dir $work
set started [clock seconds]
puts "eco_metal: $revision, $input to $output"

source flow/lib/eco_measure.tcl

# Spares within this wire length of a gate's place may take it
# Islands stand about 260 um apart, so a reach of 600 um along the axes covers about ten of them, which a change of
# about a hundred gates in one unit needs.
set spare_reach 600.0

# Worst slack of the changed logic, as the assignment estimates it, beyond which only wire length counts
set spare_slack_goal 1.0

# Loads on one net, the Liberty's max_fanout, which no repair after the change restores
set fanout_limit 8

# Measure the start database
extract_corners ${revision}_before $input
lassign [report_modes ${revision}_before $input] setup_before hold_before
puts [format "eco_metal: before, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_before $hold_before]

# Open the database with sign-off's views at both corners
set_thread_count $threads
array set cell_lib [array get eco_cell_lib]
read_libraries
read_db $input
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${revision}_before_$corner.spef
}
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}

# Signal nets over the fanout limit, with their loads
proc over_fanout {} {
  global fanout_limit
  set over [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $fanout_limit} {
      dict set over [$net getName] $loads
    }
  }
  return $over
}

# Record cells, net pins and the nets already over the fanout limit
set over_before [over_fanout]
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

# Collect the unused spares by type
# A spare is unused while every input still sits on its island's tie net.
proc unused_spares {} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL"
          || ![string match spare_*_tie_net_* [[$iterm getNet] getName]])} {
        set tied 0
      }
    }
    if {!$tied} continue
    lassign [$inst getLocation] x y
    dict lappend free [[$inst getMaster] getName] [list [$inst getName] $x $y]
  }
  return $free
}
set spares_before [unused_spares]
set spare_types [lsort [dict keys $spares_before]]
set allowed [lsearch -all -inline -not -exact $spare_types $antenna_cell]
dict for {master entries} $spares_before {
  puts [format "eco_metal: %4d unused %s" [llength $entries] $master]
}

# Write the timing that the assignment starts from, as the database stands before the change
# For each existing net that the edits connect to, the worst slack and latest arrival at its driver; for each
# existing pin that the edits move onto a new net, its required time (arrival plus slack, at the pin's worst edge).
proc write_edit_timing {edits path} {
  set block [ord::get_db_block]
  set handle [open $edits]
  set text [read $handle]
  close $handle
  set out [open $path w]
  set written {}
  foreach line [split $text \n] {
    if {![string match "eco_connect *" $line]} continue
    lassign [lrange $line 1 end] inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net ne "NULL" && $net_name ni $written} {
      lappend written $net_name
      set drivers [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        close $out
        error "eco_metal: the existing net $net_name has [llength $drivers] driver pins, not one"
      }
      set arrival [expr {max([get_property $drivers arrival_max_rise], [get_property $drivers arrival_max_fall])}]
      puts $out [format "net\t%s\t%.4f\t%.4f" $net_name [get_property $drivers slack_max] $arrival]
    }
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {[llength $pin] != 1} {
        close $out
        error "eco_metal: no timed pin $inst_name/$pin_name"
      }
      if {[get_property $pin direction] eq "output"} {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        puts $out [format "net\t%s\t%.4f\t%.4f" $net_name [get_property $pin slack_max] $arrival]
        continue
      }
      set required [expr {min([get_property $pin slack_max_rise] + [get_property $pin arrival_max_rise],
                              [get_property $pin slack_max_fall] + [get_property $pin arrival_max_fall])}]
      puts $out [format "pin\t%s\t%s\t%.4f" $inst_name $pin_name $required]
    }
  }
  close $out
}

# Shortest period of the functional clocks, which a new register on a spare flop is timed against
proc shortest_period {} {
  set period 1e9
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set period [expr {min($period, [get_property $clock period])}]
    }
  }
  return $period
}

# Give the new gates unused spares of their types within reach, keeping the new wires short as a whole
# flow/lib/spare_assign.py places each gate where its nets pull it, takes the nearest free spare there, and then
# moves and swaps gates of one type while the wires get shorter, so that the gates of one chain share islands.
proc assign_spares {edits free} {
  global spare_reach spare_slack_goal fanout_limit dbu work revision
  write_edit_timing $edits $work/spares_timing.tsv
  set handle [open $work/spares_free.txt w]
  dict for {master entries} $free {
    foreach entry $entries {
      puts $handle "$master [join $entry { }]"
    }
  }
  close $handle
  exec python3 flow/lib/spare_assign.py --edits $edits --database $work/database.tsv --spares $work/spares_free.txt \
    --timing $work/spares_timing.tsv --dbu $dbu --reach $spare_reach --slack-goal $spare_slack_goal \
    --prefix $revision --period [shortest_period] --fanout-limit $fanout_limit --out $work/spare_assign.txt \
    --edits-out $work/edits_assigned.tcl \
    >@ stdout 2>@ stderr
  set assigned [dict create]
  set unplaced {}
  set handle [open $work/spare_assign.txt]
  foreach line [split [read $handle] \n] {
    switch -- [lindex $line 0] {
      assigned {
        lassign $line - name spare master distance
        dict set assigned $name [list $spare $master $distance]
      }
      unplaced {
        lappend unplaced [lrange $line 1 end]
      }
    }
  }
  close $handle
  return [list $assigned $unplaced]
}

# Compare the netlists, and map again without each type that has no spare in reach
# The first netlist is the make's synthesis onto the spare types. A type that runs out is taken off the list and
# the patched RTL is synthesized again, so that no gate ever needs a cell that the base layers lack.
set netlist $patched_netlist
set round 0
while 1 {
  exec python3 flow/lib/eco_patch.py --liberty $cell_lib(slow) --base $base_netlist --patched $netlist \
    --database $work/database.tsv --chains $base_chains --revision $revision --edits $work/edits.tcl \
    --chains-out $output/scan_chains.txt --scan-flop sg13g2_sdfrbpq_1 --existing-ties \
    --fanout-limit $clock_fanout_limit >@ stdout 2>@ stderr
  lassign [assign_spares $work/edits.tcl $spares_before] assigned unplaced
  if {[llength $unplaced] == 0} break
  set missing [dict create]
  foreach gate $unplaced {
    puts [format "eco_metal: %s needs %s at (%.1f, %.1f) um and no unused spare lies within %.0f um" {*}$gate \
      $spare_reach]
    dict incr missing [lindex $gate 1]
  }
  set short [lindex [lsort -stride 2 -index 1 -integer -decreasing $missing] 0]
  if {$short ni $allowed} {
    error "eco_metal: no mapping onto the spares in reach"
  }
  set allowed [lsearch -all -inline -not -exact $allowed $short]
  incr round
  puts "eco_metal: round $round maps without $short"
  set synth_dir $work/synth_$round
  file mkdir $synth_dir
  if {[catch {exec env BUILD_DIR=$synth_dir SYNTH_CELLS=$allowed RTL_FILES=$::env(ECO_RTL_FILES) \
      yosys -q -l $synth_dir/synth.log -c flow/drm_scanner/synth.tcl >@ stdout 2>@ stderr}]} {
    error "eco_metal: the patched RTL does not map onto $allowed, see $synth_dir/synth.log"
  }
  exec env NETLIST=$synth_dir/synth.v NETLIST_JSON=$synth_dir/synth.json \
    yosys -q -c flow/drm_scanner/netlist_json.tcl >@ stdout 2>@ stderr
  set netlist $synth_dir/synth.json
}
set handle [open $work/spares_used.txt w]
dict for {name entry} $assigned {
  lassign $entry spare master distance
  puts $handle [format "%s %s %s %.1f" $spare $master $name $distance]
}
close $handle
puts "eco_metal: [dict size $assigned] gates on spares"

# Track the edits for incremental global routing
global_route -start_incremental

# Apply the edits on the spares
# A spare input leaves its tie net when the edits connect it. Cells are never created, moved or removed.
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master x y} {
  if {![dict exists $::assigned $name]} {
    error "eco_metal: $name ($master) has no spare"
  }
}
proc eco_instance {name} {
  set block [ord::get_db_block]
  if {[dict exists $::assigned $name]} {
    return [$block findInst [lindex [dict get $::assigned $name] 0]]
  }
  return [$block findInst $name]
}
proc eco_connect {name pin net_name} {
  set inst [eco_instance $name]
  set net [[ord::get_db_block] findNet $net_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || $net eq "NULL"} {
    error "eco_metal: cannot connect $name/$pin to $net_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [lmap object [list $inst $old $net] {expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}
proc eco_port {name net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect [$block findNet $net_name]
}
proc eco_remove {name} {
  error "eco_metal: the edits remove $name, which a metal-only change cannot do"
}
source $work/edits_assigned.tcl

# Check that every used spare has each input driven by logic, and every loaded net a driver
dict for {name entry} $assigned {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      error "eco_metal: [$inst getName]/[[$iterm getMTerm] getName] is left undriven"
    }
    if {$driver ne "NULL" && [string match spare_*_tie_* [[$driver getInst] getName]]} {
      error "eco_metal: [$inst getName]/[[$iterm getMTerm] getName] is still tied off"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
      break
    }
  }
  if {$loaded && [$net getFirstOutput] eq "NULL"} {
    error "eco_metal: [$net getName] has loads and no driver"
  }
}

# Check that the edits take no net over the fanout limit
dict for {name loads} [over_fanout] {
  if {![dict exists $over_before $name] || $loads > [dict get $over_before $name]} {
    error "eco_metal: $name has $loads loads, over the limit of $fanout_limit"
  }
}
global_connect

# Count cells, which must all keep master and place
set cells_after [cell_states]
set added 0
set changed 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {$state ne [dict get $cells_before $name]} {
    incr changed
  }
}
set removed [expr {$placed_before + $added - [dict size $cells_after]}]
if {$added || $changed || $removed} {
  error "eco_metal: $added cells added, $changed changed and $removed removed"
}

# Write the frozen check's exceptions: each spare flip-flop that the change uses, which is a new clock sink
# The names are TOML literal strings, because the database escapes the brackets of bus bits.
set handle [open $output/frozen_except.toml w]
puts $handle "except = \["
dict for {name entry} $assigned {
  lassign $entry spare master
  if {$master eq "sg13g2_sdfrbpq_1"} {
    puts $handle "  '$spare',"
  }
}
puts $handle "\]"
close $handle

# Drop the wires of nets whose pins changed
set rerouted 0
set touched {}
dict for {name signature} [net_pins $cells_after] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} continue
  lappend touched $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_metal: $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports/${revision}_congestion.rpt
detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
puts "eco_metal: detailed routing done"

# Mend antennas with jumpers only, since a diode would be a new cell
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -jumper_only -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/${revision}_antennas.rpt

# Give each net still over the ratio the nearest spare diode to its gate, and route it again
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
set diodes_used {}
set diode_round 0
while {[llength [set violating [violating_nets $reports/${revision}_antennas.rpt]]] > 0 && $diode_round < 2} {
  set free [unused_spares]
  set diodes [expr {[dict exists $free $antenna_cell] ? [dict get $free $antenna_cell] : {}}]
  global_route -start_incremental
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
    set x [expr {$x / max(1, $count)}]
    set y [expr {$y / max(1, $count)}]
    set best -1
    set best_distance 1e30
    set index 0
    foreach entry $diodes {
      lassign $entry spare spare_x spare_y
      set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "eco_metal: no spare diode left for $name"
    }
    set diode [lindex $diodes $best 0]
    set diodes [lreplace $diodes $best $best]
    eco_connect $diode A $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend diodes_used $diode
    puts [format "eco_metal: %s takes spare diode %s, %.0f um from its gates" $name $diode $best_distance]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/${revision}_antennas.rpt
  incr diode_round
}
set antenna_nets [llength [violating_nets $reports/${revision}_antennas.rpt]]
puts "eco_metal: $antenna_nets nets over the antenna ratio after $rounds jumper rounds and $diode_round diode rounds"
source flow/lib/macro_diodes.tcl
macro_diodes ${revision}_macro count 40.0

# Route again the nets that the extraction leaves open
source flow/lib/extraction_opens.tcl
route_extraction_opens eco_metal $revision
if {[llength [[ord::get_db_block] getInsts]] != $placed_before} {
  error "eco_metal: the antenna repair added cells"
}

# Save the database and the DEF
write_db $output/final.odb
write_def $output/final.def
puts "eco_metal: wrote $output/final.odb and final.def"

# Measure the result and the changed paths
extract_corners ${revision}_after $output/final.odb
file copy -force $spef_dir/${revision}_after.spef $output/final.spef
lassign [report_modes ${revision}_after $output/final.odb] setup_after hold_after
puts [format "eco_metal: after, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_after $hold_after]

# Report the slack through each changed net before and after
proc changed_slack {label odb spef nets} {
  global threads
  set commands [string map [list @odb@ $odb @spef@ $spef @nets@ $nets @label@ $label] {
    source flow/config.tcl
    source flow/lib/setup.tcl
    array set cell_lib [array get eco_cell_lib]
    read_libraries
    read_db @odb@
    set ::clock_tree_built 1
    foreach corner $corners {
      read_spef -corner $corner @spef@_$corner.spef
    }
    read_mode func
    set setup 1e9
    set hold 1e9
    foreach name {@nets@} {
      set net [get_nets -quiet $name]
      if {$net eq ""} continue
      foreach pin [get_pins -of_objects $net] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
    puts [format "eco_timing: changed @label@ setup %.3f ns hold %.3f ns" $setup $hold]
  }]
  set lines [run_sessions $threads [dict create eco_metal_changed_$label $commands]]
  regexp {setup (\S+) ns hold (\S+) ns} [lindex $lines 0] - setup hold
  return [list $setup $hold]
}
set existing [lmap name $touched {expr {[dict exists $pins_before $name] ? $name : [continue]}}]
lassign [changed_slack before $input $spef_dir/${revision}_before $existing] changed_setup_before changed_hold_before
lassign [changed_slack after $output/final.odb $spef_dir/${revision}_after $touched] changed_setup_after \
  changed_hold_after

# Write the spare table for the next change, with this change's spares marked used
set spares_after [unused_spares]
set handle [open $output/spare_usage.txt w]
puts $handle [format "%-24s %6s %6s %6s" type before used left]
foreach master $spare_types {
  set before [llength [dict get $spares_before $master]]
  set left [expr {[dict exists $spares_after $master] ? [llength [dict get $spares_after $master]] : 0}]
  puts $handle [format "%-24s %6d %6d %6d" $master $before [expr {$before - $left}] $left]
}
close $handle
if {[info exists ::env(ECO_SPARES)]} {
  set used [dict create]
  dict for {name entry} $assigned {
    dict set used [lindex $entry 0] $name
  }
  set source [open $::env(ECO_SPARES)]
  set table [open $output/spare_cells.txt w]
  foreach line [split [string trimright [read $source] \n] \n] {
    set name [lindex $line 0]
    puts $table [expr {[dict exists $used $name] ? "$line used_by=[dict get $used $name]" : $line}]
  }
  close $source
  close $table
}

# Draw the final layout
set lefs [list $tech_lef $cell_lef {*}[lmap kind $sram_kinds {string cat $kit/sg13g2_sram/lef/$kind.lef}]]
exec klayout -zz -r flow/lib/route_image.py -rd def_file=$output/final.def -rd lef_files=[join $lefs ,] \
  -rd png_file=$output/final.png
puts "eco_metal: wrote $output/final.png"
if {[file exists $output/spare_cells.txt]} {
  exec klayout -zz -r flow/lib/spare_image.py -rd def_file=$output/final.def -rd lef_files=[join $lefs ,] \
    -rd spare_table=$output/spare_cells.txt -rd png_file=$output/spares.png
  puts "eco_metal: wrote $output/spares.png"
}

# Summarize the round
set handle [open $output/eco_summary.txt w]
foreach {label value} [list revision $revision start $input cells_added 0 cells_resized 0 cells_moved 0 \
    cells_removed 0 placed_before $placed_before spares_used [dict size $assigned] mapping_rounds $round \
    nets_rerouted $rerouted antenna_nets $antenna_nets setup_before $setup_before hold_before $hold_before \
    setup_after $setup_after hold_after $hold_after changed_setup_before $changed_setup_before \
    changed_hold_before $changed_hold_before changed_setup_after $changed_setup_after \
    changed_hold_after $changed_hold_after minutes [expr {([clock seconds] - $started) / 60.0}]] {
  puts $handle [format "%-20s %s" $label $value]
  puts [format "eco_metal: %-20s %s" $label $value]
}
close $handle
