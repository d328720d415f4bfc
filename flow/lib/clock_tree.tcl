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
