# Liberty view read-back

set liberty $::env(LIBERTY)
set output $::env(OUTPUT)
set work $::env(WORK)
set name [file rootname [file tail $liberty]]
read_liberty $liberty
set cells [get_lib_cells -quiet */drm_scanner]
if {[llength $cells] != 1} {
  error "views: $liberty holds [llength $cells] cells named drm_scanner"
}
set cell [lindex $cells 0]

# List the signal ports, bits of a bus one by one
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend ports [[$members next] name]
    }
    $members finish
  } else {
    lappend ports [$port name]
  }
}
$iterator finish
set handle [open $work/${name}_ports.txt w]
puts $handle [join [lsort $ports] \n]
close $handle
puts "views: $name has [llength $ports] signal ports"

# Find the clock that launches the output
set clock ""
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set role] eq "Reg Clk to Q" && [get_name [$arc_set to]] eq $output} {
    set clock [get_name [$arc_set from]]
  }
}
if {$clock eq ""} {
  error "views: $name has no clock-to-output arc to $output"
}

# Time the output in a wrapper with the constraints' 20 fF load
# The clock is propagated, since with an ideal clock OpenSTA takes the model's clock tree path off the arc.
set handle [open $work/${name}_wrapper.v w]
puts $handle "module views_wrapper (clock, data);\n  input clock;\n  output data;\n  drm_scanner u_block (.$clock\(clock), .$output\(data));\nendmodule"
close $handle
read_verilog $work/${name}_wrapper.v
link_design views_wrapper
create_clock -name $clock -period 10.0 [get_ports clock]
set_propagated_clock [all_clocks]
set_load 0.020 [get_ports data]
set_output_delay 0.0 -clock $clock [get_ports data]
set path [lindex [find_timing_paths -to [get_ports data] -path_delay max] 0]
if {$path eq ""} {
  error "views: $name has no timed path to $output"
}
puts [format "views: %s %s clock-to-output %.3f ns from %s" $name $output [sta::time_sta_ui [$path data_arrival_time]] $clock]
