# ECO measuring procedures

# Run OpenROAD sessions side by side, each with its own log, and pass on their progress lines
proc run_sessions {thread_count sessions} {
  global build_dir
  set channels {}
  dict for {name commands} $sessions {
    set script "if {\[catch {$commands} message\]} {\n  puts \"Error: \$message\"\n  exit 1\n}\nexit 0\n"
    set channel [open |[list openroad -no_init -no_splash -threads $thread_count > $build_dir/$name.log 2>@1] w]
    puts $channel $script
    flush $channel
    dict set channels $name $channel
  }
  set lines {}
  dict for {name channel} $channels {
    if {[catch {close $channel}]} {
      error "eco_timing: $name failed, see $build_dir/$name.log"
    }
    set handle [open $build_dir/$name.log]
    foreach line [split [read $handle] \n] {
      if {[string match {\[ERROR*} $line]} {
        error "eco_timing: $name logged $line, see $build_dir/$name.log"
      }
      if {[string match "eco_timing:*" $line]} {
        puts $line
        lappend lines $line
      }
    }
    close $handle
  }
  return $lines
}

# Extract a database as sign-off does, then scale the capacitance for each corner
# Extraction runs in a session of its own, because it drops the router's patches from the database in memory.
proc extract_corners {label odb} {
  global threads spef_dir corners eco_capacitance_scale
  set commands [string map [list @odb@ $odb @spef@ $spef_dir/$label.spef] {
    source flow/config.tcl
    read_db @odb@
    foreach {layer ohms} $eco_via_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $eco_rcx_rules
    write_spef @spef@
    puts "eco_timing: extracted @odb@"
  }]
  run_sessions $threads [dict create eco_timing_extract_$label $commands]
  foreach corner $corners {
    set raw [open $spef_dir/$label.spef]
    set scaled [open $spef_dir/${label}_$corner.spef w]
    set unit ""
    while {[gets $raw line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set unit $line
        puts $scaled "*C_UNIT $eco_capacitance_scale($corner) PF"
        break
      }
      puts $scaled $line
    }
    fcopy $raw $scaled
    close $raw
    close $scaled
    if {$unit ne "*C_UNIT 1 PF"} {
      error "eco_timing: $spef_dir/$label.spef has no capacitance unit of 1 PF to scale"
    }
  }
}

# Report slack of each mode in a session of its own, with both corners, returning the worst setup and hold slack
proc report_modes {label odb} {
  global threads spef_dir reports corners
  set sessions {}
  foreach mode {func shift} {
    dict set sessions eco_timing_${label}_$mode [string map [list @odb@ $odb @spef@ $spef_dir/$label @mode@ $mode \
      @label@ $label @reports@ $reports] {
      source flow/config.tcl
      source flow/lib/setup.tcl
      array set cell_lib [array get eco_cell_lib]
      read_libraries
      read_db @odb@
      set ::clock_tree_built 1
      foreach corner $corners {
        read_spef -corner $corner @spef@_$corner.spef
      }
      read_mode @mode@
      foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "eco_timing: %-6s %-5s %-4s setup WNS %7.3f ns TNS %9.3f ns, hold WNS %7.3f ns TNS %9.3f ns" \
          @label@ @mode@ $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
          [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
      }
      report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
        > @reports@/eco_timing_@label@_@mode@_setup.rpt
      report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
        > @reports@/eco_timing_@label@_@mode@_hold.rpt
    }]
  }
  set lines [run_sessions [expr {max(1, $threads / 2)}] $sessions]
  if {[llength $lines] != 2 * [llength $corners]} {
    error "eco_timing: $label gave [llength $lines] slack lines for two modes at [llength $corners] corners"
  }
  set setup 1e9
  set hold 1e9
  foreach line $lines {
    regexp {setup WNS\s+(\S+) ns .* hold WNS\s+(\S+) ns} $line - line_setup line_hold
    set setup [expr {min($setup, $line_setup)}]
    set hold [expr {min($hold, $line_hold)}]
  }
  return [list $setup $hold]
}

# Master, location and orientation of each instance
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of each signal net, with the state of their instances
proc net_pins {states} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set signature [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend signature [list $name [[$iterm getMTerm] getName] [dict get $states $name]]
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}
