# Antenna diodes at the SRAMs

# List the points that need a diode beside them
# The antenna rule holds on the GDS with each SRAM's own metal and gates, which check_antennas does not see, and an
# SRAM's output driver guards only the metal above the SRAM's own. So every SRAM input gets a diode just outside the
# halo, and every gate that an SRAM output drives gets one beside it.
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set outside [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        # Start from the pin and step out across the nearest edge of the SRAM and its halo
        lassign [$iterm getAvgXY] - x y
        set edges [list [expr {$y - [$box yMin]}] s [expr {[$box yMax] - $y}] n \
          [expr {$x - [$box xMin]}] w [expr {[$box xMax] - $x}] e]
        set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
        switch $edge {
          s {set y [expr {[$box yMin] - $outside}]}
          n {set y [expr {[$box yMax] + $outside}]}
          w {set x [expr {[$box xMin] - $outside}]}
          e {set x [expr {[$box xMax] + $outside}]}
        }
        lappend targets [list $net $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {![$sink isInputSignal] || [$master isBlock] || [$master getName] eq $::antenna_cell} continue
          lassign [$sink getAvgXY] - x y
          lappend targets [list $net $x $y]
        }
      }
    }
  }
  return $targets
}

# Find a diode of the net within reach
proc macro_diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::antenna_cell} continue
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Add or count the missing diodes
# Mode add places new diodes at their targets for the caller to legalize, and a later stage that buffers an SRAM net
# calls it again. Targets of one net within the reach share a diode, and a later call should allow for the distance
# that legalizing moved a diode.
proc macro_diodes {prefix mode reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set reach [ord::microns_to_dbu $reach]
  set targets [macro_diode_targets]
  set added {}
  set missing 0
  set index 0
  foreach target $targets {
    lassign $target net x y
    if {[macro_diode_near $net $x $y $reach]} continue
    incr missing
    if {$mode ne "add"} continue
    while {[$block findInst ${prefix}_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
  }
  puts "macro_diodes: $prefix, [llength $targets] SRAM inputs and gates on SRAM outputs, $missing without a diode\
    beside them, [llength $added] diodes added"
  return [expr {$mode eq "add" ? $added : $missing}]
}
