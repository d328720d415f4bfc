# Low-power clock tree helpers

# List the clock gates
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Loads of a net, outputs left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Driving instance of a net, or an empty string for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Delay cells of the tree builder and of this flow
proc is_delay_cell {inst} {
  return [expr {[string match delaybuf_* [$inst getName]] || [string match balance_buffer_* [$inst getName]]}]
}

# Chain of delay cells that alone feeds a net, first cell first
# Each net along the chain must have a single load, so that moving the chain changes no other branch.
proc feeding_chain {net} {
  set chain {}
  while {[llength [net_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_delay_cell $driver]} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Number of buffer levels below a clock buffer, memoized in the array named by the caller
proc buffer_height {inst heights_name} {
  upvar 1 $heights_name heights
  set name [$inst getName]
  if {[info exists heights($name)]} {
    return $heights($name)
  }
  set height 0
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL"} {
    foreach iterm [net_loads $output] {
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        set height [expr {max($height, [buffer_height $load heights] + 1)}]
      }
    }
  }
  set heights($name) $height
  return $height
}

# Total capacitance on a net, the larger of its corner values
proc net_capacitance {net_name} {
  sta::redirect_string_begin
  report_net -digits 6 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text - low high]} {
    error "net_capacitance: no capacitance reported for $net_name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Resize clock leaf buffers to the smallest size that drives the leaf's load and a reserve within the slew target
# The loads of each size are given at the slew target. Tree buffers, balance chains and SRAM clock buffers keep
# their size, since a smaller tree buffer adds its delay to every register below it.
proc size_clock_buffers {size_loads reserve} {
  set block [ord::get_db_block]
  array set heights {}
  set count 0
  set changed 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] || [is_delay_cell $inst]
        || [string match sram_clock_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [buffer_height $inst heights] > 0} continue
    set load [expr {[net_capacitance [$output getName]] + $reserve}]
    set original [[$inst getMaster] getName]
    set chosen ""
    foreach {size limit} $size_loads {
      set chosen $size
      if {$load <= $limit} break
    }
    if {$chosen ne $original} {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      incr changed
    }
    dict incr masters $chosen
    incr count
  }
  return [dict create count $count changed $changed masters $masters]
}

# Root-level gate above a register's clock pin, or an empty string for an ungated register
proc root_gate {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $gate
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      set gate $driver
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# Nearest gate above a register's clock pin, or an empty string for an ungated register
proc nearest_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Add or take off delay cells at the head of each gate's branch whose registers' mean arrival lies outside the window
# Each register counts for the gate nearest above it, so that nested gates are balanced as well as root gates. The
# target is the clock's mean over all its registers. A damping below 1 corrects only that share of each offset.
proc balance_gate_branches {clock_name delay_cell window {damping 1.0}} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  set all {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set gate [nearest_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    dict lappend arrivals $gate $arrival
    lappend all $arrival
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set cell_delay [delay_cell_delay $delay_cell]
  set changed 0
  dict for {gate list} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    set offset [expr {$mean - $target}]
    if {abs($offset) <= $window} continue
    set count [expr {int(round(abs($offset) * $damping / $cell_delay))}]
    if {$count == 0} continue
    if {$gate eq ""} {
      set head [ungated_top $clock_name]
      set label "ungated"
    } else {
      set head $gate
      set label [$gate getName]
    }
    if {$head eq ""} continue
    if {$offset < 0} {
      for {set index 0} {$index < $count} {incr index} {
        add_delay_cell $head $delay_cell
      }
      puts [format "cts: %s branch at %+.3f ns from the %s mean gets %d delay cells" $label $offset $clock_name $count]
      incr changed
    } else {
      set removed 0
      while {$removed < $count && [remove_delay_cell $head]} {
        incr removed
      }
      if {$removed > 0} {
        puts [format "cts: %s branch at %+.3f ns from the %s mean loses %d delay cells" $label $offset $clock_name \
          $removed]
        incr changed
      }
    }
  }
  return $changed
}

# Delay at slow of a delay cell that drives another, from its timing arc
proc delay_cell_delay {delay_cell} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $delay_cell || ![is_delay_cell $inst]} continue
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set total [expr {$total + $delay}]
    incr count
    if {$count >= 50} break
  }
  return [expr {$count > 0 ? $total / $count : 0.15}]
}

# Top buffer of the ungated registers' tree of a clock
# It is the first buffer below the port and any balance chain in front of it, on the path to an ungated register.
proc ungated_top {clock_name} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] || [root_gate $inst] ne ""} continue
    set top ""
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || [is_delay_cell $driver]} break
      set top $driver
      set net [[$driver findITerm A] getNet]
    }
    return $top
  }
  return ""
}

# Put one delay cell in front of a branch
# A gate's branch takes it between the gate and every load of its output. The ungated branch takes it in front of
# its top buffer alone, since the net above also feeds the gates.
proc add_delay_cell {head delay_cell} {
  global balance_index
  if {![info exists balance_index]} {
    set balance_index 0
  }
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] balance_buffer_$balance_index]
  set net [odb::dbNet_create $block balance_net_$balance_index]
  incr balance_index
  $net setSigType CLOCK
  if {[string match *lgcp* [[$head getMaster] getName]]} {
    set above [[$head findITerm GCLK] getNet]
    set loads [net_loads $above]
  } else {
    set above [[$head findITerm A] getNet]
    set loads [list [$head findITerm A]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $above
  [$cell findITerm X] connect $net
  lassign [$head getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Take off the delay cell at the front of a branch, if there is one
# A gate's branch loses a cell behind the gate first, and otherwise the last cell of a chain that feeds the gate alone.
proc remove_delay_cell {head} {
  if {[string match *lgcp* [[$head getMaster] getName]]} {
    set loads [net_loads [[$head findITerm GCLK] getNet]]
    set cell ""
    if {[llength $loads] == 1} {
      set cell [[lindex $loads 0] getInst]
    }
    if {$cell eq "" || ![is_delay_cell $cell]} {
      set chain [feeding_chain [[$head findITerm CLK] getNet]]
      if {[llength $chain] == 0} {
        return 0
      }
      set cell [lindex $chain end]
    }
  } else {
    set cell [net_driver [[$head findITerm A] getNet]]
    if {$cell eq "" || [llength [net_loads [[$head findITerm A] getNet]]] != 1} {
      return 0
    }
  }
  if {![is_delay_cell $cell]} {
    return 0
  }
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  return 1
}

# Give each late port register a clock buffer of its own from a net higher up its branch
# balance_port_registers moves a late register up one buffer only where the net above has room, and otherwise leaves
# it. Here such a register takes a buffer of its own from the lowest net above its leaf that has room and arrives
# early enough, with the buffer's delay counted, never above the nearest clock gate, so that the register keeps its
# gate. The buffer stands beside the net's driver and drives the wire to the register. Returns the number of
# registers moved.
proc lift_late_port_registers {clock_name window leaf_limit buffer_cell buffer_delay} {
  global case_analysis_ports lift_index
  if {![info exists lift_index]} {
    set lift_index 0
  }
  set block [ord::get_db_block]
  foreach port $case_analysis_ports {
    set_case_analysis 0 [get_ports $port]
  }
  set registers [port_path_registers $clock_name]
  foreach port $case_analysis_ports {
    unset_case_analysis [get_ports $port]
  }
  set mean [clock_mean_arrival $clock_name]
  set moved 0
  foreach name $registers {
    set offset [expr {[pin_arrival $name CLK] - $mean}]
    if {$offset <= $window} continue
    set iterm [[$block findInst $name] findITerm CLK]
    set net [$iterm getNet]
    set chosen ""
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      set above [net_driver $net]
      if {$above eq ""} break
      foreach term [$above getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
          break
        }
      }
      set arrival [get_property [get_pins [$above getName]/[[$output getMTerm] getName]] arrival_max_rise]
      if {[llength [net_loads $net]] < $leaf_limit && $arrival + $buffer_delay - $mean <= $window} {
        set chosen $net
        break
      }
      if {[string match *lgcp* [[$above getMaster] getName]]} break
    }
    if {$chosen eq ""} {
      puts [format "cts: %s/CLK at %+.3f ns from the %s mean has no net above it with room" $name $offset $clock_name]
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_lift_buffer_$lift_index]
    set branch [odb::dbNet_create $block port_lift_clock_$lift_index]
    incr lift_index
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm X] connect $branch
    lassign [$above getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/CLK at %+.3f ns from the %s mean gets a buffer of its own from %s" $name $offset \
      $clock_name [$chosen getName]]
    incr moved
  }
  return $moved
}

# Take off clock buffers whose output drives nothing, and the nets that they drive
# Moving a port register can leave a buffer without a load. Returns the number removed.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [net_loads $output]] > 0} continue
      if {[llength [$output getBTerms]] > 0} continue
      puts "cts: [$inst getName] drives no load and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Farthest arrival of a clock's port registers from the mean of all its registers, latest arrival at this corner
proc port_register_spread {clock_name} {
  global case_analysis_ports
  foreach port $case_analysis_ports {
    set_case_analysis 0 [get_ports $port]
  }
  set registers [port_path_registers $clock_name]
  foreach port $case_analysis_ports {
    unset_case_analysis [get_ports $port]
  }
  set mean [clock_mean_arrival $clock_name]
  set farthest 0.0
  foreach name $registers {
    set farthest [expr {max($farthest, abs([pin_arrival $name CLK] - $mean))}]
  }
  return $farthest
}
