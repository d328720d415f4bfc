# drm_scanner placed reports

source flow/config.tcl
source flow/lib/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $build_dir/reports
file mkdir $reports
open_stage placed $corner
read_mode $mode
estimate_parasitics -placement

# Summarize slack
set summary [open $reports/${mode}_${corner}.rpt w]
set line [format "%-6s %-5s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary $line
puts "report: $line"
close $summary

# Write the worst paths and electrical violations
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_${corner}_electrical.rpt

if {$mode ne "func" || $corner ne "slow"} {
  exit
}

# Report area and utilization over the core less the keep-out
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [keepout_box] keep_x1 keep_y1 keep_x2 keep_y2
set core [$block getCoreArea]
set keep_in_core [expr {([$core xMax] / double($unit) - $keep_x1) * ([$core yMax] / double($unit) - $keep_y1)}]
set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set handle [open $reports/area.rpt w]
foreach line [list \
    [format "cells            %d" $cells] \
    [format "cell area        %.0f um2" $cell_area] \
    [format "macro area       %.0f um2" $macro_area] \
    [format "core area        %.0f um2, %.0f um2 without the keep-out" $core_area [expr {$core_area - $keep_in_core}]] \
    [format "utilization      %.1f%% of the core less the keep-out, %.1f%% of the whole core" \
      [expr {100 * ($cell_area + $macro_area) / ($core_area - $keep_in_core)}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]] {
  puts $handle $line
  puts "report: $line"
}
close $handle

# Write a DEF and draw the layout
write_def $build_dir/placed.def
set lefs [list $tech_lef $cell_lef {*}[lmap kind $sram_kinds {string cat $kit/sg13g2_sram/lef/$kind.lef}]]
exec klayout -zz -r flow/lib/layout_image.py -rd def_file=$build_dir/placed.def -rd lef_files=[join $lefs ,] \
  -rd png_file=$build_dir/placed.png
puts "report: wrote $build_dir/placed.png"
