# drm_scanner power breakdown

source flow/config.tcl
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "eco_abc"}]
set signoff_run [expr {[info exists ::env(SIGNOFF_RUN)] ? $::env(SIGNOFF_RUN) : "build/signoff/release_$revision"}]
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "power"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
set out_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/power/$revision"}]
file mkdir $out_dir
set_thread_count 1
set_cmd_units -time ns -capacitance pF -resistance kOhm
set corner_name [dict get {typ typ_1p20V_25C slow slow_1p08V_125C} $corner]

# Check the inputs
set database $build_dir/$revision/final.odb
set spef $signoff_run/parasitics/$corner_name.spef
set macro_libs [lsort [glob -nocomplain $signoff_run/power/macro*.lib]]
foreach file [list $database $spef $signoff_run/power/ports.sdc $signoff_run/activity/activity.tcl] {
  if {![file exists $file]} {
    error "power_breakdown: $file is missing"
  }
}
if {[llength $macro_libs] != [llength $sram_kinds]} {
  error "power_breakdown: [llength $macro_libs] macro Liberty files in $signoff_run/power,\
    [llength $sram_kinds] SRAM kinds"
}

# Read cells and macros of the corner
# At typical the macros are sign-off's own Liberty copies, which its power check reads. At slow each macro takes the
# platform's copy where there is one, as sign-off's timing does, and the kit's otherwise.
read_liberty $cell_lib($corner)
if {$corner eq "typ"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
} else {
  foreach kind $sram_kinds {
    set lib $platform/lib/${kind}_$sram_suffix($corner).lib
    if {![file exists $lib]} {
      set lib $kit/sg13g2_sram/lib/${kind}_$sram_suffix($corner).lib
    }
    read_liberty $lib
  }
}
read_db $database
puts "power_breakdown: read $database, $corner_name"

# Tell flops, clock gates and macros apart by cell name
proc kind_of {cell} {
  if {[regexp {^sg13g2_s?df} $cell]} {
    return register
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    return gate
  } elseif {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  return logic
}

# Name an object without escapes
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

if {$step eq "power"} {
  if {$corner ne "typ"} {
    error "power_breakdown: power is measured at typical only"
  }
  read_spef $spef
  source $signoff_run/power/ports.sdc

  # Read the workload activity, which sign-off's simulation writes into its own namespace
  namespace eval ::so {}
  source $signoff_run/activity/activity.tcl
  puts "power_breakdown: annotated [llength [array names ::so::activity]] pins and ports"

  # Take activities from the workload's own table
  # The activity property prints the duty to three places, which is too coarse for the SRAM enables and the state
  # weights below.
  proc workload_activity {object} {
    set name [string map {\\ {} / .} [get_full_name $object]]
    set origin [lindex [get_property $object activity] 2]
    if {[info exists ::so::activity($name)]} {
      return [list {*}$::so::activity($name) $origin]
    }
    return [list {*}[lrange [get_property $object activity] 0 1] $origin]
  }

  # Write the power of every instance and the activity of every pin
  set power_file [open $out_dir/power.tsv w]
  set pin_file [open $out_dir/pins.tsv w]
  puts $power_file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  puts $pin_file "instance\tcell\tpin\tdirection\tnet\tdensity\tduty\torigin"
  set unannotated 0
  set instances [sta::network_leaf_instances]
  foreach inst $instances {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    puts $power_file [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd]} continue
      set net [$pin net]
      set net_name [expr {$net eq "NULL" ? "-" : [plain $net]}]
      lassign [workload_activity $pin] density duty origin
      if {$net ne "NULL" && $origin ne "user"} {
        incr unannotated
      }
      puts $pin_file [join [list $name $cell [get_property $pin lib_pin_name] [get_property $pin direction] $net_name \
        $density $duty $origin] \t]
    }
  }
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    lassign [workload_activity $port] density duty origin
    puts $pin_file [join [list - port [get_name $port] $direction [get_name $port] $density $duty $origin] \t]
  }
  close $power_file
  close $pin_file
  puts "power_breakdown: [llength $instances] instances, $unannotated connected pins without a workload activity"

  # Measure the clock pins alone
  # Every other pin of a flop or macro keeps its duty and loses its toggles, so the clock pin's internal power keeps
  # the state weights of its when conditions and the data side drops out. Nothing in this loop may read an activity,
  # because each read after a change propagates the activities of the whole design again.
  set clocked {}
  foreach inst $instances {
    set cell [get_property $inst ref_name]
    if {[kind_of $cell] ni {register macro}} continue
    lappend clocked $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[regexp {^([AB]_)?CLK$} [get_property $pin lib_pin_name]]} continue
      set name [string map {\\ {} / .} [get_full_name $pin]]
      sta::set_power_pin_activity $pin 0.0 [lindex $::so::activity($name) 1]
    }
  }
  set clock_file [open $out_dir/clock_pins.tsv w]
  puts $clock_file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $clocked {
    set cell [get_property $inst ref_name]
    puts $clock_file [join [list [plain $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $clock_file
  puts "power_breakdown: clock pins of [llength $clocked] flops and macros"
} elseif {$step eq "arrival"} {
  # Time the functional mode with propagated clocks
  set ::clock_tree_built 1
  read_sdc $sdc_func
  read_spef $spef

  # Write the clock arrival at every clock pin and clock-network output
  set handle [open $out_dir/arrival_$corner.tsv w]
  puts $handle "pin\tcell\tkind\tclock\tlatest_rise_ns\tearliest_rise_ns"
  set count 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      puts $handle [join [list [plain $pin] $cell sink $clock_name [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]] \t]
      incr count
    }
  }
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $handle [join [list [plain $pin] $cell tree [join [lmap clock $clocks {get_name $clock}] ,] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    incr count
  }
  close $handle
  puts "power_breakdown: $count clock arrivals at $corner_name"
} else {
  error "power_breakdown: unknown step $step"
}
