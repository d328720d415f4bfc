# drm_scanner clock and slack report

source flow/config.tcl
source flow/lib/setup.tcl
source flow/lib/clock_tree.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $build_dir/reports
file mkdir $reports
set database [expr {$stage eq "final" ? "$revision/final" : $stage}]
open_stage $database $corner
set ::clock_tree_built 1
read_mode $mode

# Annotate parasitics of the stage
if {$stage eq "final"} {
  read_spef $build_dir/$revision/final.spef
} elseif {$stage eq "global_route" && ![catch {estimate_parasitics -global_routing}]} {
  puts "clock_report: global-route parasitics"
} else {
  estimate_parasitics -placement
}

# Summarize slack
set name ${stage}_${mode}_${corner}
set handle [open $reports/$name.rpt w]
set line [format "%-12s %-5s %-4s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $stage $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle $line
puts "clock_report: $line"
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt

# Measure each tree at its register clock pins, the SRAMs aside
set handle [open $reports/${name}_clocks.rpt w]
puts $handle [format "%-11s %8s %9s %9s %9s %9s %10s %9s" clock sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" \
  "slew (ns)" "leaf max"]
set leaves [leaf_fanouts]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set arrivals {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Take the largest leaf whose sinks belong to this clock
  set leaf_max 0
  foreach leaf $leaves {
    lassign $leaf net_name sinks
    set sink_pin ""
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      if {![$iterm isOutputSignal]} {
        set sink_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    set clocks [lmap item [get_property [get_pins $sink_pin] clocks] {get_name $item}]
    if {$clock in $clocks} {
      set leaf_max [expr {max($leaf_max, $sinks)}]
    }
  }
  set line [format "%-11s %8d %9.3f %9.3f %9.3f %9.3f %10.3f %9d" $clock [llength $arrivals] [lindex $arrivals 0] $mean \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $slew $leaf_max]
  puts $handle $line
  puts "clock_report: $stage $mode $corner $line"
}

# Find the largest load count on any clock net, buffers included
set net_max 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set net_max [expr {max($net_max, $loads)}]
}
puts $handle "largest clock-net fanout $net_max"
puts "clock_report: $stage $mode $corner largest clock-net fanout $net_max"

# Measure each SRAM clock's lead over the registers that drive its port
puts $handle ""
puts $handle [format "%-34s %-6s %10s %10s %9s %10s" "SRAM" pin "SRAM (ns)" "launch (ns)" "lead (ns)" "slew (ns)"]
foreach pin [sram_clock_pins] {
  lassign $pin inst_name clock_pin
  set arrival [pin_arrival $inst_name $clock_pin]
  set launch [mean_arrival [sram_launch_clock_pins $inst_name $clock_pin]]
  set line [format "%-34s %-6s %10.3f %10.3f %9.3f %10.3f" $inst_name $clock_pin $arrival $launch [expr {$launch - $arrival}] \
    [get_property [get_pins $inst_name/$clock_pin] slew_max]]
  puts $handle $line
  puts "clock_report: $stage $mode $corner $line"
}
close $handle
