# drm_scanner supply feed points

source flow/config.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "pdn"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "signoff/drm_scanner_power.toml"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Find the TopMetal1 straps of each supply net
# The SoC feeds the block only where its east-west TopMetal2 straps cross a TopMetal1 strap of the same net, one
# strap of each net in every soc_strap_pitch, so those crossings are the feed points of the drop analysis.
set soc_strap_pitch 150.0
set soc_strap_offset 75.0
set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set offset [expr {$net_name eq "VDD" ? $soc_strap_offset : $soc_strap_offset + $soc_strap_pitch / 2.0}]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y1 [expr {[$box yMin] / double($unit)}]
      set y2 [expr {[$box yMax] / double($unit)}]
      for {set y $offset} {$y < $y2} {set y [expr {$y + $soc_strap_pitch}]} {
        if {$y > $y1} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: no TopMetal1 strap of $net_name"
  }
  puts "power_sources: $net_name fed at [llength $points] points"
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}

# Write the configuration part
set file [open $output w]
puts $file "# Supply feed points of drm_scanner, written by flow/drm_scanner/power_sources.tcl from the power grid"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "power_sources: wrote $output"
