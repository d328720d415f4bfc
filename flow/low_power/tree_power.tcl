# Tree-stage power estimate

source flow/config.tcl
set_thread_count 1
set_cmd_units -time ns -capacitance pF -resistance kOhm
set started [clock seconds]

# Check the inputs
foreach variable {DATABASE ACTIVITY_RUN OUT_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "tree_power: $variable is not set"
  }
}
set database $::env(DATABASE)
set activity_run $::env(ACTIVITY_RUN)
set out_dir $::env(OUT_DIR)
set activity_table $activity_run/activity/activity.tcl
set macro_libs [lsort [glob -nocomplain $activity_run/power/macro*.lib]]
foreach file [list $database $activity_table $activity_run/power/ports.sdc $sdc_func] {
  if {![file exists $file]} {
    error "tree_power: $file is missing"
  }
}
if {[llength $macro_libs] != [llength $sram_kinds]} {
  error "tree_power: [llength $macro_libs] macro Liberty files in $activity_run/power,\
    [llength $sram_kinds] SRAM kinds"
}
set delay_prefixes [list delaybuf_]
if {[info exists ::env(DELAY_PREFIXES)]} {
  lappend delay_prefixes {*}[split $::env(DELAY_PREFIXES) ", "]
}
set delay_prefixes [lsort -unique [lsearch -all -inline -not -exact $delay_prefixes {}]]
file mkdir $out_dir

# Read the design at typical on placement parasitics
read_liberty $cell_lib(typ)
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database
# Define no clocks here. With ideal clocks the estimate leaves every clock net without wire parasitics, and
# sign-off's power run defines none either.
source $activity_run/power/ports.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
puts "tree_power: read $database with placement parasitics"

# Load the workload table without its own annotation loop
namespace eval ::so {}
set handle [open $activity_table]
set entries 0
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
    incr entries
  }
}
close $handle
if {$entries == 0} {
  error "tree_power: $activity_table has no activity entries"
}
puts "tree_power: $entries entries in $activity_table"

# Take the clock ports and their rates from the functional constraints
set block [ord::get_db_block]
set clocks {}
set handle [open $sdc_func]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*create_clock\s.*-period\s+([0-9.]+).*get_ports\s+\{?([^\s\}\]]+)} $line -> period port]} {
    if {[$block findBTerm $port] eq "NULL" || [[$block findBTerm $port] getNet] eq "NULL"} {
      puts "tree_power: clock port $port is not connected in the database"
      continue
    }
    lappend clocks $port
    set frequency($port) [expr {1e9 / $period}]
  }
}
close $handle
if {![llength $clocks]} {
  error "tree_power: no clock port of $sdc_func is found in the database"
}
foreach clock $clocks {
  puts [format "tree_power: clock %s at %.3f MHz" $clock [expr {$frequency($clock) / 1e6}]]
}

# Tell cells apart by name
proc kind_of {cell} {
  if {[regexp {^sg13g2_s?df} $cell]} {
    return register
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    return gate
  } elseif {[string match RM_IHPSG13_* $cell]} {
    return macro
  } elseif {[regexp {^sg13g2_(inv|clkinv)} $cell]} {
    return inverter
  } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $cell]} {
    return buffer
  }
  return logic
}

# Name an object without escapes
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Name a pin as the workload table does
proc key_of {pin} {
  string map {\\ {} / .} [get_full_name $pin]
}

# List the outputs of an instance
proc output_pins {inst} {
  get_pins -quiet -of_objects $inst -filter "direction == output"
}

# Walk each clock tree from its port through buffers, inverters and gates
# Each stack entry carries the gate above and whether the clock is inverted there, because an inverted gated clock
# rests high and so has the complementary duty.
set tree_cells {}
set sinks {}
set gate_order {}
set sink_count 0
set other_loads 0
foreach clock $clocks {
  set stack [list [list [get_nets [[[$block findBTerm $clock] getNet] getName]] - 0 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net gate inverted depth
    set stack [lrange $stack 0 end-1]
    set net_name [plain $net]
    set net_sinks($net_name) 0
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set net_loads($net_name) [llength $loads]
    foreach pin $loads {
      set inst [$pin instance]
      set name [plain $inst]
      set cell [get_property $inst ref_name]
      set kind [kind_of $cell]
      set lib_pin [get_property $pin lib_pin_name]
      if {$kind in {register macro} && [regexp {^([AB]_)?CLK$} $lib_pin]} {
        lappend sinks [list $name $cell $lib_pin $clock $gate $inverted]
        set clock_pin([key_of $pin]) [list $pin $clock $gate $inverted]
        incr net_sinks($net_name)
        incr sink_count
      } elseif {$kind eq "gate" && $lib_pin eq "CLK"} {
        if {[info exists tree($name)]} continue
        set tree($name) [list $cell $clock $gate $net_name]
        lappend tree_cells $inst
        set clock_pin([key_of $pin]) [list $pin $clock $gate $inverted]
        incr net_sinks($net_name)
        set gate_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == GATE"]
        set gates($name) [list $clock $gate [expr {$depth + 1}] $gate_pin]
        lappend gate_order [list $name [expr {$depth + 1}]]
        foreach output [output_pins $inst] {
          set clock_pin([key_of $output]) [list $output $clock $name 0]
          if {[$output net] ne "NULL"} {
            lappend stack [list [$output net] $name 0 [expr {$depth + 1}]]
          }
        }
      } elseif {$kind in {buffer inverter}} {
        if {[info exists tree($name)]} continue
        set tree($name) [list $cell $clock $gate $net_name]
        lappend tree_cells $inst
        set clock_pin([key_of $pin]) [list $pin $clock $gate $inverted]
        set flipped [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        foreach output [output_pins $inst] {
          set clock_pin([key_of $output]) [list $output $clock $gate $flipped]
          if {[$output net] ne "NULL"} {
            lappend stack [list [$output net] $gate $flipped $depth]
          }
        }
      } else {
        incr other_loads
      }
    }
  }
}
if {![info exists gates]} {
  error "tree_power: no clock gate found below [join $clocks {, }]"
}
puts "tree_power: clock network [llength $tree_cells] cells, [array size gates] gates, $sink_count register and SRAM\
  clock pins, $other_loads other loads on clock nets"

# Sort the clock network into its parts
proc part_of {inst} {
  global tree delay_prefixes net_loads net_sinks
  set name [plain $inst]
  lassign $tree($name) cell
  if {[kind_of $cell] eq "gate"} {
    return gate
  }
  foreach prefix $delay_prefixes {
    if {[string match $prefix* $name]} {
      return chain
    }
  }
  if {[string match sg13g2_dlygate* $cell]} {
    return chain
  }
  set driven 0
  set sink_pins 0
  foreach output [output_pins $inst] {
    if {[$output net] eq "NULL"} continue
    set net_name [plain [$output net]]
    incr driven $net_loads($net_name)
    incr sink_pins $net_sinks($net_name)
  }
  if {[string match clkload* $name] || $driven == 0} {
    return dummy
  }
  if {$sink_pins > 0} {
    return [list leaf $sink_pins]
  }
  return tree
}

# Look up the share of cycles in which a gate's output runs
proc open_share {gate} {
  global share
  expr {$gate eq "-" ? 1.0 : $share($gate)}
}

# Group the sinks directly behind each gate
foreach entry $sinks {
  lassign $entry name cell lib_pin clock gate
  if {$gate ne "-"} {
    lappend direct($gate) [list $name $cell $lib_pin]
  }
}

# Choose each gate's open share, parents first
# Eco_abc's share comes from the clock pins of the same registers. It is set aside when most registers are not in
# the table, or when they were clocked more often than the parent gate now allows, since their old gate then sat
# elsewhere in the tree. A GATE duty is taken as a share of all cycles, capped by the parent, and not multiplied by
# the parent's share, because the synthesized enables of eco_abc are low while their unit gate is closed.
set gate_file [open $out_dir/gates.tsv w]
puts $gate_file [join {gate clock depth above sinks matched match_rate largest_group table_share gate_duty change_rate
  source share_of_parent open} \t]
foreach entry [lsort -integer -index 1 $gate_order] {
  set gate [lindex $entry 0]
  lassign $gates($gate) clock parent depth gate_pin
  set parent_share [open_share $parent]
  set rate [expr {2.0 * $frequency($clock)}]
  set members {}
  if {[info exists direct($gate)]} {
    set members $direct($gate)
  }

  # Match the registers behind it by name
  array unset groups
  set matched 0
  foreach member $members {
    lassign $member name cell lib_pin
    if {[info exists ::so::activity($name.$lib_pin)]} {
      incr matched
      incr groups([lindex $::so::activity($name.$lib_pin) 0])
    }
  }
  set match_rate [expr {[llength $members] ? double($matched) / [llength $members] : 0.0}]
  set largest 0
  set table_share -
  foreach {density count} [array get groups] {
    if {$count > $largest} {
      set largest $count
      set table_share [expr {$density / $rate}]
    }
  }

  # Read the enable duty from the driver of the GATE pin
  set gate_duty -
  set gate_net [expr {$gate_pin eq "" ? "NULL" : [$gate_pin net]}]
  if {$gate_net ne "NULL"} {
    foreach driver [get_pins -quiet -of_objects $gate_net -filter "direction == output"] {
      if {[info exists ::so::activity([key_of $driver])]} {
        set gate_duty [lindex $::so::activity([key_of $driver]) 1]
      }
    }
  }

  # Find the fastest-changing register output behind it
  set change_rate -
  foreach member $members {
    lassign $member name cell
    foreach output {Q Q_N} {
      if {[info exists ::so::activity($name.$output)]} {
        set changes [expr {[lindex $::so::activity($name.$output) 0] / $frequency($clock)}]
        if {$change_rate eq "-" || $changes > $change_rate} {
          set change_rate $changes
        }
        break
      }
    }
  }

  if {$table_share ne "-" && $match_rate >= 0.5 && $table_share <= $parent_share * (1.0 + 1e-5)} {
    set source table
    set share($gate) [expr {min($table_share, $parent_share)}]
  } elseif {$gate_duty ne "-"} {
    set source gate_duty
    set share($gate) [expr {min($gate_duty, $parent_share)}]
  } elseif {$change_rate ne "-"} {
    set source change_rate
    set share($gate) [expr {min($change_rate, $parent_share)}]
  } else {
    set source parent
    set share($gate) $parent_share
  }
  set own [expr {$parent_share > 0 ? $share($gate) / $parent_share : 0.0}]
  puts $gate_file [join [list $gate $clock $depth $parent [llength $members] $matched $match_rate $largest \
    $table_share $gate_duty $change_rate $source $own $share($gate)] \t]
}
close $gate_file

# Annotate every pin and port in the table, the clock network aside
# A netlist synthesized again names its logic afresh, so ANNOTATE=sequential takes only flops, macros and ports from
# the table, by their kept names, and leaves the timer to carry the activity through the logic.
set annotate [expr {[info exists ::env(ANNOTATE)] ? $::env(ANNOTATE) : "all"}]
if {$annotate ni {all sequential}} {
  error "tree_power: ANNOTATE is $annotate, not all or sequential"
}
set instances [sta::network_leaf_instances]
set connected 0
set missing {}
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} continue
  if {$annotate eq "sequential" && ![regexp {^(sg13g2_s?df|RM_IHPSG13_)} [get_property $inst ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set key [key_of $pin]
    if {[info exists clock_pin($key)]} continue
    if {[info exists ::so::activity($key)]} {
      sta::set_power_pin_activity $pin {*}$::so::activity($key)
    } elseif {[$pin net] ne "NULL"} {
      lappend missing $key
    }
    if {[$pin net] ne "NULL"} {
      incr connected
    }
  }
}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clocks} {
    sta::set_power_input_port_activity $port [expr {2.0 * $frequency($name)}] 0.5
  } elseif {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
set handle [open $out_dir/unannotated.txt w]
puts $handle [join $missing \n]
close $handle
set missing_share [expr {$connected ? double([llength $missing]) / $connected : 1.0}]
puts [format "tree_power: %d of %d connected %s pins off the clock network have no workload activity (%.2f%%)" \
  [llength $missing] $connected [expr {$annotate eq "all" ? "" : "flop and macro"}] [expr {100.0 * $missing_share}]]
if {$missing_share > 0.05} {
  error [format "tree_power: %.2f%% of connected pins have no workload activity, more than 5%%" \
    [expr {100.0 * $missing_share}]]
}

# Annotate the clock network from the open shares
foreach key [array names clock_pin] {
  lassign $clock_pin($key) pin clock gate inverted
  set open [open_share $gate]
  set duty [expr {0.5 * $open}]
  if {$inverted && $gate eq "-"} {
    set duty 0.5
  } elseif {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  sta::set_power_pin_activity $pin [expr {2.0 * $frequency($clock) * $open}] $duty
}
puts "tree_power: [array size clock_pin] clock-network pins annotated"

# Write the power of every instance
# The duties of the flops' and SRAMs' other pins are kept here for the clock-pin pass below, which must not read an
# activity after it starts changing them, because every such read propagates the whole design again.
set power_file [open $out_dir/power.tsv w]
puts $power_file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set clocked {}
foreach inst $instances {
  set cell [get_property $inst ref_name]
  puts $power_file [join [list [plain $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[kind_of $cell] ni {register macro}} continue
  set others {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[regexp {^([AB]_)?CLK$} [get_property $pin lib_pin_name]]} continue
    lappend others $pin [lindex [get_property $pin activity] 1]
  }
  lappend clocked $inst $others
}
close $power_file

# Measure the clock pins alone
foreach {inst others} $clocked {
  foreach {pin duty} $others {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
}
set clock_file [open $out_dir/clock_pins.tsv w]
puts $clock_file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach {inst others} $clocked {
  set cell [get_property $inst ref_name]
  puts $clock_file [join [list [plain $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $clock_file
puts "tree_power: power of [llength $instances] instances, clock pins of [expr {[llength $clocked] / 2}] flops and\
  SRAMs"

# Write the clock network and its sinks
set handle [open $out_dir/tree.tsv w]
puts $handle "instance\tcell\tclock\tgate\tpart\tsinks\tinput_net"
foreach inst $tree_cells {
  set name [plain $inst]
  lassign $tree($name) cell clock gate net_name
  lassign [part_of $inst] part fanout
  puts $handle [join [list $name $cell $clock $gate $part [expr {$fanout eq "" ? 0 : $fanout}] $net_name] \t]
}
close $handle
set handle [open $out_dir/sinks.tsv w]
puts $handle "instance\tcell\tpin\tclock\tgate\tinverted"
foreach entry $sinks {
  puts $handle [join $entry \t]
}
close $handle
set handle [open $out_dir/clocks.tsv w]
puts $handle "clock\tfrequency_hz"
foreach clock $clocks {
  puts $handle "$clock\t$frequency($clock)"
}
close $handle
set handle [open $out_dir/annotation.tsv w]
puts $handle "item\tcount"
puts $handle "table entries\t$entries"
puts $handle "connected pins off the clock network\t$connected"
puts $handle "of them without workload activity\t[llength $missing]"
puts $handle "clock-network pins\t[array size clock_pin]"
puts $handle "other loads on clock nets\t$other_loads"
close $handle
puts "tree_power: tables written to $out_dir after [expr {[clock seconds] - $started}] s"

# Summarize the groups
exec python3 [file dirname [info script]]/tree_power.py --out-dir $out_dir \
  --database $database --activity-run $activity_run >@ stdout 2>@ stderr
