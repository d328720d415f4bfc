# drm_scanner flow checks at global placement

source flow/config.tcl
source flow/lib/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
open_stage $stage
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok detail} {
  global failed mode
  puts [format "check: %-4s %s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $mode $name $detail]
  if {!$ok} {
    incr failed
  }
}

# Read the constraints and catch every warning
# A pattern that matches nothing is only a warning in OpenSTA, so any warning here fails the check.
utl::redirectStringBegin
read_mode $mode
set messages [utl::redirectStringEnd]
set warnings [regexp -all -line {^\[WARNING} $messages]
verdict constraints [expr {$warnings == 0}] "$warnings warnings while reading the SDC"
if {$warnings > 0} {
  puts $messages
}

# Look for unconstrained endpoints
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set setup_text [utl::redirectStringEnd]
set setup_warnings [regexp -all -line {^Warning} $setup_text]
verdict unconstrained [expr {$setup_warnings == 0}] "check_setup: $setup_warnings warnings"
if {$setup_warnings > 0} {
  puts $setup_text
}

# Check that every macro is legal
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign [lmap value [keepout_box] {expr {round($value * $unit)}}] keep_x1 keep_y1 keep_x2 keep_y2
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMax] > $keep_x1 && [$box yMax] > $keep_y1} {
    lappend illegal "[$inst getName] enters the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $illegal] == 0}] "[llength $macros] macros [join $illegal {, }]"

# Check that every supply pin is on the grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open] == 0}] "[llength $open] supply pins unconnected [lrange $open 0 4]"
# Cells are not on rows before detailed placement, so the grid check then skips them.
set grid_options [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
  verdict supply_$net $ok [expr {$ok ? "grid connected" : $message}]
}

puts "check: $mode $failed failed"
if {$failed > 0} {
  exit 1
}
