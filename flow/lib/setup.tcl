# Shared stage setup

# Read the technology, cell and macro abstracts
proc read_views {} {
  global tech_lef cell_lef kit sram_kinds
  read_lef $tech_lef
  read_lef $cell_lef
  foreach kind $sram_kinds {
    read_lef $kit/sg13g2_sram/lef/$kind.lef
  }
}

# Load Liberty of the corners, macros included, slow and fast unless named
proc read_libraries {{names ""}} {
  global corners cell_lib kit sram_kinds sram_suffix
  if {$names eq ""} {
    set names $corners
  }
  define_corners {*}$names
  foreach corner $names {
    read_liberty -corner $corner $cell_lib($corner)
    foreach kind $sram_kinds {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${kind}_$sram_suffix($corner).lib
    }
  }
}

# Open the database of an earlier stage with its timing views
proc open_stage {stage {names ""}} {
  global build_dir threads platform
  set_thread_count $threads
  read_libraries $names
  read_db $build_dir/$stage.odb
  source $platform/setRC.tcl
  puts "[info script]: opened $stage.odb"
}

# Save a stage's database
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "$stage: wrote $build_dir/$stage.odb"
}

# Read one mode's constraints, leaving the test ports free for repair when asked
proc read_mode {mode {free_test_ports 0}} {
  global sdc_func sdc_shift
  read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
  if {$free_test_ports} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  }
}

# Find a macro by the instance name of its wrapper
proc macro_instance {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_instance: [llength $found] macros match $wrapper"
  }
  return [lindex $found 0]
}

# Bounding box of an instance in microns
proc instance_box {inst} {
  set box [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# Keep-out in the north-east corner of the die, in microns
proc keepout_box {} {
  global die_width die_height keepout_width_share keepout_height_share
  return [list [expr {round($die_width * (1 - $keepout_width_share) * 200) / 200.0}] \
    [expr {round($die_height * (1 - $keepout_height_share) * 200) / 200.0}] $die_width $die_height]
}
