# Scan chain stitching by placement

# Name the clock port behind a net, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_roots
  set start $net
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root ""
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_roots($name) $root
  return $root
}

# Centre of an instance in database units
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers in bands of rising y, alternating west and east
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [instance_centre $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Make sure a register output has a net
proc output_net {flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Stitch every scan register into the chains of its clock domain
# Each domain's registers are split into vertical stripes of equal count, one chain per stripe, and each chain
# runs through its stripe in bands. A chain never ends on the first stage of a synchronizer.
proc stitch_scan_chains {report} {
  global scan_chains scan_first_chain
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set enable [[$block findBTerm scan_en] getNet]

  array set domain {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists scan_chains($root)]} {
      error "stitch_scan_chains: [$inst getName] is clocked from '$root', which has no chains"
    }
    lappend domain($root) $inst
  }

  set handle [open $report w]
  foreach root [lsort [array names domain]] {
    set count $scan_chains($root)
    set by_x [lmap entry [lsort -integer -index 0 [lmap flop $domain($root) {
      list [lindex [instance_centre $flop] 0] $flop
    }]] {lindex $entry 1}]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
      set chain [expr {$scan_first_chain($root) + $stripe}]
      set order [serpentine [lrange $by_x [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]] [expr {20 * $unit}]]
      if {[string match "*stage1*" [[lindex $order end] getName]]} {
        set index [expr {[llength $order] - 2}]
        while {$index >= 0 && [string match "*stage1*" [[lindex $order $index] getName]]} {
          incr index -1
        }
        if {$index >= 0} {
          set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
      }

      # Connect scan_in, each register to the next, and scan_out
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach flop $order {
        [$flop findITerm SCE] connect $enable
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      set tie_net [$out getNet]
      $out disconnect
      $out connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }

      puts $handle "chain $chain $root [llength $order]"
      foreach flop $order {
        puts $handle "  [$flop getName]"
      }
      puts "global_place: chain $chain on $root, [llength $order] registers"
    }
  }
  close $handle
}
