# drm_scanner floorplan and scan targets

source flow/config.tcl
source flow/lib/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok detail} {
  global failed
  puts [format "check: %-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Check the outline
set die [$block getDieArea]
set die_ok [expr {[$die xMax] == round($die_width * $unit) && [$die yMax] == round($die_height * $unit)}]
verdict outline $die_ok [format "die %.2f x %.2f um" [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}]]

# Check utilization over the core less the keep-out
lassign [keepout_box] keep_x1 keep_y1 keep_x2 keep_y2
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
set keep_in_core [expr {(min([$core xMax] / double($unit), $keep_x2) - $keep_x1) * (min([$core yMax] / double($unit), $keep_y2) - $keep_y1)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keep_in_core)}]
# The target holds at placement start, so later stages only report the figure
set utilization_text [format "%.2f%% (cells %.0f um2, macros %.0f um2, target %g%% within %g points)" $utilization $cell_area \
  $macro_area $utilization_target $utilization_tolerance]
if {$stage eq "global_place"} {
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] $utilization_text
} else {
  puts [format "check: %-4s %-18s %s, judged on global_place.odb" INFO utilization $utilization_text]
}

# Check the keep-out for cells, rows, wires and blockages
set dbu_keep [lmap value [keepout_box] {expr {round($value * $unit)}}]
# Before legalization a cell may straddle the edge, so only its centre counts then.
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$stage eq "global_place" && [$inst getPlacementStatus] eq "PLACED"} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [lindex $dbu_keep 0] && $y > [lindex $dbu_keep 1]} {
      incr intruders
    }
  } elseif {[overlaps $box {*}$dbu_keep]} {
    incr intruders
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$dbu_keep]} {
    incr intruders
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$dbu_keep]} {
        incr intruders
      }
    }
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $dbu_keep 0] && [$box yMin] <= [lindex $dbu_keep 1] && [$box xMax] >= [lindex $dbu_keep 2] \
      && [$box yMax] >= [lindex $dbu_keep 3]} {
    set placement_blocked 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $dbu_keep 0] && [$box yMin] <= [lindex $dbu_keep 1]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend unblocked [$layer getName]
  }
}
verdict keepout [expr {$intruders == 0 && $placement_blocked && [llength $unblocked] == 0}] \
  "$intruders objects inside, placement blockage $placement_blocked, unblocked layers {$unblocked}"

# Check macro orientation and spacing
set expected {u_ring_lo R0 u_ring_hi R0 u_fft_ram R0 u_surv_hi R0 u_table_ram MX u_gain_ram MX u_deint_ram MX u_surv_lo MX}
set wrong {}
dict for {wrapper orient} $expected {
  set inst [macro_instance $wrapper]
  if {[$inst getOrient] ne $orient} {
    lappend wrong "$wrapper [$inst getOrient]"
  }
}
verdict orientation [expr {[llength $wrong] == 0}] "[dict size $expected] macros [join $wrong {, }]"
set closest 1e9
dict for {first -} $expected {
  dict for {second -} $expected {
    if {$first >= $second} continue
    lassign [instance_box [macro_instance $first]] ax1 ay1 ax2 ay2
    lassign [instance_box [macro_instance $second]] bx1 by1 bx2 by2
    set gap [expr {max(max($bx1 - $ax2, $ax1 - $bx2), max($by1 - $ay2, $ay1 - $by2))}]
    set closest [expr {min($closest, $gap)}]
  }
}
verdict macro_spacing [expr {$closest >= $macro_spacing - 0.5}] [format "closest pair %.1f um apart" $closest]

# Check pin sides and windows
lassign [instance_box [macro_instance u_table_ram]] table_x1
lassign [instance_box [macro_instance u_gain_ram]] - - gain_x2
lassign [instance_box [macro_instance u_deint_ram]] deint_x1
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set side [expr {[$box xMin] == 0 ? "west" : ([$box yMin] == 0 ? "south" : "other")}]
  set ok 0
  foreach pattern $pins_west {
    if {[string match $pattern $name]} {
      set ok [expr {$side eq "west"}]
    }
  }
  foreach pattern $pins_south_window {
    if {[string match $pattern $name]} {
      set ok [expr {$side eq "south" && $x < $table_x1}]
    }
  }
  if {$name in $pins_core} {
    set ok [expr {$side eq "south" && $x > $gain_x2 && $x < $deint_x1}]
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($side, [format %.1f $x], [format %.1f $y], $layer)"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] ports [lrange $misplaced 0 5]"

# Check the supply layers
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend supply_layers TopMetal2
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_layers [expr {$supply_layers eq "TopMetal1"}] "supply pins and straps on {$supply_layers}"

# Trace each scan chain from scan_in to scan_out
# Hold repair may put buffers and delay cells between two scan registers, so the trace passes through both.
proc next_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      if {[[$iterm getMTerm] getName] ne "A"} continue
      lappend found {*}[next_registers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])
        && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}
source flow/lib/scan_chains.tcl
# Leave out spare flops whose clock is still tied off, which join a chain only when a change uses them
set scan_total 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]] && $clock_net ne "NULL"
      && [string match spare_*_tie_net_* [$clock_net getName]]} {
    incr spare_flops
    continue
  }
  incr scan_total
}
set on_chains 0
set chain_faults {}
set lengths {}
foreach root [lsort [array names scan_chains]] {
  for {set chain $scan_first_chain($root)} {$chain < $scan_first_chain($root) + $scan_chains($root)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
      set next [next_registers $net]
      if {[llength $next] != 1} break
      set last [lindex $next 0]
      incr length
      if {[clock_root [[$last findITerm CLK] getNet]] ne $root} {
        lappend chain_faults "chain $chain leaves $root at [$last getName]"
      }
      set net [[$last findITerm Q] getNet]
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[string match "*stage1*" [$last getName]]} {
      lappend chain_faults "chain $chain ends on [$last getName]"
    }
    incr on_chains $length
    lappend lengths $length
  }
}
if {$on_chains != $scan_total} {
  lappend chain_faults "[expr {$scan_total - $on_chains}] scan registers are on no chain"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
  "lengths {$lengths} of $scan_total, $spare_flops tied-off spare flops left out [lrange $chain_faults 0 3]"

puts "check: $failed failed"
if {$failed > 0} {
  exit 1
}
