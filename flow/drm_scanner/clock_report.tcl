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

# Targets of the trees, derived in the specification
set insertion_limit(core_clk) 4.3
set skew_limit(core_clk) 1.0
# Port registers: the specification's limits less 0.1 ns, which in the shift mode are 1.2 ns on every clock
if {$mode eq "func"} {
  array set port_limit {core_clk 0.4 sample_clk 2.3 ring_clk 1.1}
} else {
  array set port_limit {core_clk 1.1 sample_clk 1.1 ring_clk 1.1}
}
set sram_lead_least 0.70
set misses 0

# Report one target against its limit
proc target {label value limit {least 0}} {
  global stage mode corner misses
  set met [expr {$least ? $value >= $limit : $value <= $limit}]
  if {!$met} {
    incr misses
  }
  puts [format "clock_report: %s %s %s target %-32s %7.3f ns, %s %.3f ns: %s" $stage $mode $corner $label $value \
    [expr {$least ? "at least" : "at most"}] $limit [expr {$met ? "met" : "MISSED"}]]
}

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

  # Judge insertion and skew at slow, and port registers as sign-off does, against the middle of early and late
  if {$corner eq "slow" && [info exists insertion_limit($clock)]} {
    target "$clock insertion" $mean $insertion_limit($clock)
    target "$clock skew" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $skew_limit($clock)
  }
  if {[info exists port_limit($clock)]} {
    set middles {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend middles [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set middle_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set farthest 0.0
    set farthest_name ""
    set registers [port_path_registers $clock]
    foreach register $registers {
      set pin [get_pins $register/CLK]
      set offset [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $middle_mean}]
      if {abs($offset) > $farthest} {
        set farthest [expr {abs($offset)}]
        set farthest_name $register
      }
    }
    puts $handle [format "%-11s %d port registers, farthest %s at %.3f ns from the mean" $clock [llength $registers] \
      $farthest_name $farthest]
    target "$clock port registers" $farthest $port_limit($clock)
  }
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
  if {$corner eq "slow"} {
    target "$inst_name/$clock_pin lead" [expr {$launch - $arrival}] $sram_lead_least 1
  }
}
close $handle
puts "clock_report: $stage $mode $corner $misses targets missed"
