# Clock tree helpers

# List the SRAM clock pins as {instance pin} pairs, leaving the tied BIST clocks out
proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp {^[AB]_CLK$} $name]} {
        lappend found [list [$inst getName] $name]
      }
    }
  }
  return $found
}

# Tell registers from logic by their clock pin
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Find the clock pins of the registers that drive an SRAM port, through combinational logic
# Only pins of the same port as the clock (A_ or B_) are followed, so each clock pin gets its own launch set.
proc sram_launch_clock_pins {inst_name clock_pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set port [string index $clock_pin 0]
  set pending {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![string match "${port}_*" $name] || [string match *CLK $name]
        || [string match *BIST* $name] || [string match *DLY* $name]} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  set clock_pins [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock] || [string match sg13g2_tie* [[$cell getMaster] getName]]} continue
      if {[is_register $cell]} {
        foreach pin [$cell getITerms] {
          if {[[$pin getMTerm] getName] eq "CLK"} {
            dict set clock_pins "[$cell getName]/CLK" 1
          }
        }
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $clock_pins]
}

# Mean of the latest rising arrivals at a list of pin names
proc mean_arrival {pin_names} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Arrival at one pin of an instance
proc pin_arrival {inst_name pin} {
  return [get_property [get_pins $inst_name/$pin] arrival_max_rise]
}

# Count the sinks of every net driven by a clock buffer, by clock
# A sink is any register, clock gate or macro clock pin, so that the count is what a leaf would carry after an ECO.
proc leaf_fanouts {} {
  set fanouts {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]] || $sinks == 0} continue
    lappend fanouts [list [$net getName] $sinks [llength [$net getITerms]]]
  }
  return $fanouts
}

# Instance or port that drives a clock net through buffers only
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Mean clock arrival of the registers on a net, its sink count and its driver's position in microns
proc leaf_state {net} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set sinks 0
  set x ""
  set y ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      continue
    }
    incr sinks
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  if {$x eq "" || [llength $pins] == 0} {
    return ""
  }
  return [list [mean_arrival $pins] $sinks [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# Registers at the ends of timing paths between a clock's ports and its registers, by instance name
# These are the registers whose clock arrival the port budgets are measured against, so paths are followed through
# logic in the constraints as read, and scan-out ports count with the last flop of each chain.
proc port_path_registers {clock_name} {
  set registers [dict create]
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 100000 \
        -unique_paths_to_endpoint]
      set side startpoint
    }
    foreach path $paths {
      set clock [get_property $path ${side}_clock]
      if {$clock eq "NULL" || [get_name $clock] ne $clock_name} continue
      set pin [get_property $path $side]
      if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] 1
      }
    }
  }
  return [dict keys $registers]
}

# Mean of the latest clock arrival over every register of a clock
proc clock_mean_arrival {clock_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0 && [get_name [lindex $clocks 0]] eq $clock_name} {
      lappend pins [$inst getName]/CLK
    }
  }
  return [mean_arrival $pins]
}

# Clock leaves by net name: mean arrival of their registers, sink count and driver position
proc clock_leaves {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set state [leaf_state $net]
    if {$state ne ""} {
      dict set leaves [$net getName] $state
    }
  }
  return $leaves
}

# Bring each port register of a clock within a window of the mean arrival of all its registers
# A register outside the window moves to a leaf within the radius, behind the same clock gate or port, whose
# registers arrive within the window and which has room for one more sink. A late register with no such leaf moves
# up to the net that drives its own leaf buffer. An early one gets a short chain of clock buffers of its own, one for
# each buffer delay that it is early by, so that it follows the tree's buffers over the corners. Arrivals are read
# once before any edit, because the estimated parasitics are stale until they are estimated again. Returns the
# number of registers moved.
proc balance_port_registers {clock_name label window radius leaf_limit buffer_cell buffer_delay {estimate 1}} {
  global case_analysis_ports
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  # Find the port registers of functional mode, whose case analysis the stages leave out
  foreach port $case_analysis_ports {
    set_case_analysis 0 [get_ports $port]
  }
  set registers [port_path_registers $clock_name]
  foreach port $case_analysis_ports {
    unset_case_analysis [get_ports $port]
  }
  set mean [clock_mean_arrival $clock_name]
  set leaves [clock_leaves]
  set arrivals [dict create]
  set worst 0.0
  foreach name $registers {
    dict set arrivals $name [pin_arrival $name CLK]
    set worst [expr {max($worst, abs([dict get $arrivals $name] - $mean))}]
  }
  puts [format "%s: %s has %d port registers, mean clock arrival %.3f ns over all its registers, farthest %.3f ns from it" \
    $label $clock_name [llength $registers] $mean $worst]
  set moved 0
  set delayed {}
  foreach name $registers {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) <= $window} continue
    set iterm [[$block findInst $name] findITerm CLK]
    set home [$iterm getNet]
    set source [clock_source $home]
    lassign [$iterm getAvgXY] - x y
    set x [expr {$x / double($unit)}]
    set y [expr {$y / double($unit)}]

    # Look for a nearby leaf within the window
    set best ""
    set best_error $window
    dict for {net_name state} $leaves {
      lassign $state leaf_arrival sinks leaf_x leaf_y
      if {$net_name eq [$home getName] || $sinks >= $leaf_limit} continue

      # Skip the buffers that delay one early register, which are too weak for more sinks
      set leaf_driver [[$block findNet $net_name] getFirstOutput]
      if {$leaf_driver ne "NULL" && [string match *_port_clock_buffer* [[$leaf_driver getInst] getName]]} continue
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $radius} continue
      set error [expr {abs($leaf_arrival - $mean)}]
      if {$error >= $best_error} continue
      if {[clock_source [$block findNet $net_name]] ne $source} continue
      set best $net_name
      set best_error $error
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]]
      puts [format "%s: %s/CLK moved from %s to %s, %+.3f ns from the mean before, about %.3f ns after" $label $name \
        [$home getName] $best $offset $best_error]
      incr moved
      continue
    }

    # Climb one buffer for a late register
    set driver [$home getFirstOutput]
    if {$offset > 0 && $driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[llength [$parent getITerms]] - 1 < $leaf_limit} {
        $iterm disconnect
        $iterm connect $parent
        puts [format "%s: %s/CLK at %+.3f ns from the mean moved up to %s" $label $name $offset [$parent getName]]
        incr moved
        continue
      }
    }
    if {$offset < 0} {
      lappend delayed [list $name $offset]
      continue
    }
    puts [format "%s: %s/CLK at %+.3f ns from the mean has no leaf nearer it within %.0f um" $label $name $offset $radius]
  }

  # Delay early registers with buffers of their own
  if {[llength $delayed] > 0 && $estimate} {
    estimate_parasitics -placement
  }
  foreach entry $delayed {
    lassign $entry name offset
    set count [expr {max(1, int(round((-$offset - $window / 2.0) / $buffer_delay)))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/CLK] \
        -buffer_name ${label}_port_clock_buffer -net_name ${label}_port_clock
      [[[$block findInst $name] findITerm CLK] getNet] setSigType CLOCK
    }
    puts [format "%s: %s/CLK at %+.3f ns from the mean gets %d clock buffers of its own" $label $name $offset $count]
    incr moved
  }
  return $moved
}
