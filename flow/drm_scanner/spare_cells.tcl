# drm_scanner spare cells

source flow/config.tcl
source flow/lib/setup.tcl

# Island contents
# ECO A and ECO B added mostly AOI and OAI gates, NAND, NOR, inverters, hold delay cells and scan flops. XOR, XNOR,
# the multiplexer and the strong buffer cover changes that they did not need. Logic mapped onto these types alone
# uses NAND2 and NOR2 as often as inverters, so each island has two of each. A metal-only change cannot add an
# antenna diode, so each island also has two spare diodes for its longer new wires.
set spare_mix {
  inv   sg13g2_inv_1         2
  nand2 sg13g2_nand2_1       2
  nor2  sg13g2_nor2_1        2
  a21oi sg13g2_a21oi_1       2
  o21ai sg13g2_o21ai_1       2
  xor2  sg13g2_xor2_1        1
  xnor2 sg13g2_xnor2_1       1
  mux2  sg13g2_mux2_1        1
  buf   sg13g2_buf_4         1
  delay sg13g2_dlygate4sd3_1 1
  flop  sg13g2_sdfrbpq_1     1
  diode sg13g2_antennanp     2
}
# Every spare input, the flop's clock and reset included, sits at 0: outputs are then constant and the flop is
# held in reset. Each tie cell drives at most the Liberty fanout limit of the kit.
set spare_tie sg13g2_tielo
set tie_fanout 8

# Island grid
# Rows of islands are staggered by half the pitch, so that no point of the core lies farther than pitch / sqrt(3)
# from a grid point. A point inside a macro, its halo or the keep-out goes to the nearest row, or is dropped when
# that row is more than half a pitch away.
set grid_pitch 260.0
set coverage 150.0

# Denser islands where changes are likely
# An island is added wherever at least dense_min_cells cells of a region lie farther than its radius in um from
# every island.
set dense_regions {
  u_viterbi.u_trellis 70
  u_viterbi           130
  u_acquisition       130
  u_scorer            100
  u_ring_node         100
}
set dense_min_cells 10

# Cells of an island stay within this reach of its point, widened twice where the rows are full
set island_reach 25.0
# An island serves the region whose named cells are most frequent within this radius
set region_radius 150.0

# Revision and files
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/eco_ab/final.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/$revision"}]
set chains [expr {[info exists ::env(ECO_CHAINS)] ? $::env(ECO_CHAINS) : "[file dirname $input]/scan_chains.txt"}]
set reports $build_dir/reports
set spef_dir $build_dir/eco_parasitics
file mkdir $output $reports $spef_dir
set started [clock seconds]
puts "spare_cells: $revision, $input to $output"
if {![file exists $chains]} {
  error "spare_cells: no scan chain list at $chains"
}

source flow/lib/eco_measure.tcl

# Measure the start database
extract_corners ${revision}_before $input
lassign [report_modes ${revision}_before $input] setup_before hold_before
puts [format "spare_cells: before, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_before \
  $hold_before]

# Open the database
set_thread_count $threads
array set cell_lib [array get eco_cell_lib]
read_libraries
read_db $input
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
}

# Record cells and net pins
remove_fillers
set cells_before [cell_states]
set pins_before [net_pins $cells_before]
set placed_before [dict size $cells_before]

# Map the free sites of each row
# Rows end at the macros' halos and at the keep-out, so free sites lie outside both.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set free [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_segments $free
set taken [dict create]
set cell_area 0.0
set cell_x {}
set cell_y {}
set cell_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
  set cell_area [expr {$cell_area + [$box getDX] * [$box getDY] / double($unit * $unit)}]
  lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  lappend cell_names [$inst getName]
}
dict for {y segments} $free {
  set occupied [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set gaps {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment x1 x2
    set x $x1
    foreach interval $occupied {
      lassign $interval left right
      if {$right <= $x || $left >= $x2} continue
      if {$left > $x} {
        lappend gaps [list $x $left]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x2} {
      lappend gaps [list $x $x2]
    }
  }
  dict set free $y $gaps
}
unset taken
puts [format "spare_cells: %d standard cells of %.0f um2 in %d rows" [llength $cell_names] $cell_area \
  [dict size $row_segments]]

# Take the free sites nearest a point for a cell of the given width, in database units
proc take_sites {x y width} {
  global free site_width row_height island_reach unit core
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  foreach reach [list $island_reach [expr {2 * $island_reach}] [expr {4 * $island_reach}]] {
    set reach_dbu [expr {round($reach * $unit)}]
    set best {}
    set best_distance 1e30
    set first_row [expr {$origin_y + ($y - $reach_dbu - $origin_y) / $row_height * $row_height}]
    for {set row_y $first_row} {$row_y <= $y + $reach_dbu} {incr row_y $row_height} {
      if {![dict exists $free $row_y]} continue
      set index 0
      foreach gap [dict get $free $row_y] {
        lassign $gap left right
        if {$right - $left >= $width && $right >= $x - $reach_dbu && $left <= $x + $reach_dbu} {
          set cell_x [expr {$origin_x + round(($x - $width / 2.0 - $origin_x) / $site_width) * $site_width}]
          set cell_x [expr {min(max($cell_x, $left), $right - $width)}]
          set distance [expr {abs($cell_x + $width / 2.0 - $x) + abs($row_y + $row_height / 2.0 - $y)}]
          if {$distance < $best_distance} {
            set best [list $row_y $index $cell_x]
            set best_distance $distance
          }
        }
        incr index
      }
    }
    if {$best ne ""} {
      lassign $best row_y index cell_x
      set gaps [dict get $free $row_y]
      lassign [lindex $gaps $index] left right
      set pieces {}
      if {$cell_x > $left} {
        lappend pieces [list $left $cell_x]
      }
      if {$cell_x + $width < $right} {
        lappend pieces [list [expr {$cell_x + $width}] $right]
      }
      dict set free $row_y [lreplace $gaps $index $index {*}$pieces]
      return [list $cell_x $row_y]
    }
  }
  error [format "spare_cells: no free sites for %.2f um within %.0f um of (%.1f, %.1f)" \
    [expr {$width / double($unit)}] [expr {4 * $island_reach}] [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# Place a new cell on free sites near a point in microns
proc spare_instance {name master x y} {
  global block db unit row_orient
  set cell [$db findMaster $master]
  lassign [take_sites [expr {round($x * $unit)}] [expr {round($y * $unit)}] [$cell getWidth]] cell_x cell_y
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient [dict get $row_orient $cell_y]
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus PLACED
  return $inst
}

# Centre of an instance in microns
proc centre {inst} {
  global unit
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Track the edits for incremental global routing
global_route -start_incremental

# Build one island at a point: the spares, then a tie cell amid each group of inputs that it drives
# Spares go widest first, so that the flop takes the free sites nearest the point. Their inputs are grouped in
# row order, so that each tie net stays within a few rows.
set islands [dict create]
proc add_island {island x y region} {
  global spare_mix spare_tie tie_fanout block db islands
  set order {}
  foreach {kind master count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend order [list $kind $master $n [[$db findMaster $master] getWidth]]
    }
  }
  set spares {}
  foreach entry [lsort -integer -decreasing -index 3 $order] {
    lassign $entry kind master n
    lappend spares [spare_instance spare_${island}_${kind}_$n $master $x $y]
  }
  set spares [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
  }}} $spares]
  set inputs {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_nets {}
  for {set n 0} {$n * $tie_fanout < [llength $inputs]} {incr n} {
    set group [lrange $inputs [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] cell_x cell_y
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
    }
    set tie [spare_instance spare_${island}_tie_$n $spare_tie [expr {$sum_x / [llength $group]}] \
      [expr {$sum_y / [llength $group]}]]
    set net [odb::dbNet_create $block spare_${island}_tie_net_$n]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $group {
      $iterm connect $net
    }
    lappend spares $tie
    lappend tie_nets [$net getName]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $spares {
    lassign [centre $inst] cell_x cell_y
    set sum_x [expr {$sum_x + $cell_x}]
    set sum_y [expr {$sum_y + $cell_y}]
  }
  set centre_x [expr {$sum_x / [llength $spares]}]
  set centre_y [expr {$sum_y / [llength $spares]}]
  dict set islands $island [list $centre_x $centre_y $region $tie_nets [lmap inst $spares {$inst getName}]]
  return [list $centre_x $centre_y]
}

# Distance from each standard cell to its nearest island, lowered for a new island
set distance [lrepeat [llength $cell_names] 1e30]
proc cover {x y} {
  global cell_x cell_y distance
  set index 0
  foreach cx $cell_x cy $cell_y {
    set d [expr {hypot($cx - $x, $cy - $y)}]
    if {$d < [lindex $distance $index]} {
      lset distance $index $d
    }
    incr index
  }
}

# Snap a grid point to the nearest row, or drop it when no row lies within half a pitch
proc nearest_row {x y} {
  global row_segments unit row_height
  set best {}
  set best_distance 1e30
  dict for {row_y segments} $row_segments {
    foreach segment $segments {
      lassign $segment left right
      set near_x [expr {min(max($x * $unit, $left), $right) / double($unit)}]
      set near_y [expr {($row_y + $row_height / 2.0) / $unit}]
      set d [expr {hypot($near_x - $x, $near_y - $y)}]
      if {$d < $best_distance} {
        set best [list $near_x $near_y]
        set best_distance $d
      }
    }
  }
  return [list {*}$best $best_distance]
}

# Lay out the staggered grid
set core_x1 [expr {[$core xMin] / double($unit)}]
set core_y1 [expr {[$core yMin] / double($unit)}]
set core_x2 [expr {[$core xMax] / double($unit)}]
set core_y2 [expr {[$core yMax] / double($unit)}]
set row_pitch [expr {$grid_pitch * sqrt(3) / 2}]
set grid_rows [expr {int(ceil(($core_y2 - $core_y1) / $row_pitch))}]
set grid_y1 [expr {$core_y1 + ($core_y2 - $core_y1 - ($grid_rows - 1) * $row_pitch) / 2}]
set grid_points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  set y [expr {$grid_y1 + $row * $row_pitch}]
  set column 0
  for {set x [expr {$core_x1 + ($row % 2 ? 0 : $grid_pitch / 2)}]} {$x <= $core_x2} \
      {set x [expr {$x + $grid_pitch}]} {
    lappend grid_points [format "r%dc%02d" $row $column] $x $y
    incr column
  }
}

# Place the grid islands
set dropped 0
set snapped 0
set placed_points {}
foreach {island x y} $grid_points {
  lassign [nearest_row $x $y] row_x row_y offset
  if {$offset > $grid_pitch / 2} {
    incr dropped
    continue
  }
  if {$offset > $row_height / double($unit)} {
    set crowded 0
    foreach {other_x other_y} $placed_points {
      if {hypot($other_x - $row_x, $other_y - $row_y) < $grid_pitch / 2} {
        set crowded 1
      }
    }
    if {$crowded} {
      incr dropped
      continue
    }
    incr snapped
  }
  lappend placed_points $row_x $row_y
  cover {*}[add_island $island $row_x $row_y ""]
}
puts [format "spare_cells: %d grid islands at a pitch of %.0f um in rows %.1f um apart, %d moved out of a macro or\
the keep-out, %d dropped" [dict size $islands] $grid_pitch $row_pitch $snapped $dropped]

# Add islands where a region's cells lie far from every island
# Each round takes the square of the radius that holds most cells beyond it, and adds an island at their centre.
proc fill_gaps {members radius min_cells prefix region} {
  global cell_x cell_y distance islands
  set added 0
  while 1 {
    set bins [dict create]
    foreach index $members {
      if {[lindex $distance $index] <= $radius} continue
      dict lappend bins "[expr {int([lindex $cell_x $index] / $radius)}],[expr {int([lindex $cell_y $index] / $radius)}]" \
        $index
    }
    set best {}
    dict for {key indices} $bins {
      if {[llength $indices] > [llength $best]} {
        set best $indices
      }
    }
    if {[llength $best] < $min_cells} break
    set sum_x 0.0
    set sum_y 0.0
    foreach index $best {
      set sum_x [expr {$sum_x + [lindex $cell_x $index]}]
      set sum_y [expr {$sum_y + [lindex $cell_y $index]}]
    }
    cover {*}[add_island ${prefix}_$added [expr {$sum_x / [llength $best]}] [expr {$sum_y / [llength $best]}] $region]
    incr added
  }
  return $added
}
foreach {region radius} $dense_regions {
  set members {}
  set index 0
  foreach name $cell_names {
    if {[string match "$region.*" $name]} {
      lappend members $index
    }
    incr index
  }
  set prefix [string map {u_ ""} [lindex [split $region .] end]]
  set added [fill_gaps $members $radius $dense_min_cells $prefix $region]
  puts [format "spare_cells: %d islands for %s (%d cells, radius %.0f um)" $added $region [llength $members] $radius]
}

# Close the coverage over every standard cell
set everyone {}
for {set index 0} {$index < [llength $cell_names]} {incr index} {
  lappend everyone $index
}
set added [fill_gaps $everyone $coverage 1 gap ""]
puts [format "spare_cells: %d islands for cells beyond %.0f um" $added $coverage]
global_connect

# Name the region each island serves after the most frequent module among named cells nearby
# A module is the top-level instance, or the dense region that holds the cell, so that u_viterbi.u_trellis
# stands apart from u_viterbi. Cells named by synthesis alone belong to none.
set bins [dict create]
foreach name $cell_names x $cell_x y $cell_y {
  set parts [split $name .]
  if {[llength $parts] < 2} continue
  set module [lindex $parts 0]
  foreach {region radius} $dense_regions {
    if {[string match "$region.*" $name] && [string length $region] > [string length $module]} {
      set module $region
    }
  }
  dict lappend bins "[expr {int($x / $region_radius)}],[expr {int($y / $region_radius)}]" [list $x $y $module]
}
dict for {island record} $islands {
  lassign $record x y region tie_nets spares
  if {$region ne ""} continue
  set counts [dict create]
  set bin_x [expr {int($x / $region_radius)}]
  set bin_y [expr {int($y / $region_radius)}]
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set key "[expr {$bin_x + $step_x}],[expr {$bin_y + $step_y}]"
      if {![dict exists $bins $key]} continue
      foreach entry [dict get $bins $key] {
        lassign $entry cx cy module
        if {hypot($cx - $x, $cy - $y) <= $region_radius} {
          dict incr counts $module
        }
      }
    }
  }
  set region top
  set most 0
  dict for {module count} $counts {
    if {$count > $most} {
      set region $module
      set most $count
    }
  }
  dict set islands $island [list $x $y $region $tie_nets $spares]
}

# Legalize only the new cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set chosen [cell_states]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no existing cell moved and count the spares that the legalizer shifted
set cells_placed [cell_states]
set moved 0
dict for {name state} $cells_before {
  if {[dict get $cells_placed $name] ne $state} {
    incr moved
  }
}
set shifted 0
dict for {name state} $cells_placed {
  if {![dict exists $cells_before $name] && [dict get $chosen $name] ne $state} {
    incr shifted
  }
}
puts "spare_cells: $moved existing cells moved, $shifted new cells shifted by the legalizer"
if {$moved > 0} {
  error "spare_cells: $moved existing cells moved in legalization"
}

# Keep later repairs off the spares
# The tree is already built, so a dont_touch flop cannot stop it.
set spare_count 0
set tie_count 0
set spare_area 0.0
set kinds [dict create]
dict for {island record} $islands {
  foreach name [lindex $record 4] {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {[$master getName] eq $spare_tie} {
      incr tie_count
    } else {
      incr spare_count
      dict incr kinds [$master getName]
    }
  }
}

# Check that every spare input is tied and every output open
dict for {island record} $islands {
  foreach name [lindex $record 4] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match spare_*_tie_net_* [$net getName]]
            || [[[$net getFirstOutput] getMTerm] getName] ne "L_LO"} {
          error "spare_cells: $name/[[$iterm getMTerm] getName] is not tied off"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [[$inst getMaster] getName] ne $spare_tie} {
        error "spare_cells: $name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
set widest 0.0
foreach net [$block getNets] {
  if {![string match spare_*_tie_net_* [$net getName]]} continue
  if {[llength [$net getITerms]] > $tie_fanout + 1} {
    error "spare_cells: [$net getName] drives more than $tie_fanout pins"
  }
  set xs [lmap iterm [$net getITerms] {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm [$net getITerms] {lindex [centre [$iterm getInst]] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  set widest [expr {max($widest, $span)}]
}
puts [format "spare_cells: every spare input tied, every output open, widest tie net %.1f um between cell centres" \
  $widest]

# Measure the coverage from the islands as placed
set distance [lrepeat [llength $cell_names] 1e30]
dict for {island record} $islands {
  set sum_x 0.0
  set sum_y 0.0
  foreach name [lindex $record 4] {
    lassign [centre [$block findInst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [lindex $record 4]]
  dict set islands $island [lreplace $record 0 1 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  cover [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set worst 0.0
set worst_cell ""
foreach d $distance name $cell_names {
  if {$d > $worst} {
    set worst $d
    set worst_cell $name
  }
}
set sorted [lsort -real $distance]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set spare_share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare_cells: %d islands, %d spares and %d tie cells, %.0f um2 (%.2f%% of the standard-cell area)" \
  [dict size $islands] $spare_count $tie_count $spare_area $spare_share]
dict for {master count} $kinds {
  puts [format "spare_cells:   %4d %s" $count $master]
}
puts [format "spare_cells: nearest island at most %.1f um from any standard cell (%s), median %.1f um" $worst \
  $worst_cell $median]
foreach {region radius} $dense_regions {
  set near {}
  foreach d $distance name $cell_names {
    if {[string match "$region.*" $name]} {
      lappend near $d
    }
  }
  set near [lsort -real $near]
  puts [format "spare_cells: %-20s nearest island at most %.1f um, median %.1f um" $region [lindex $near end] \
    [lindex $near [expr {[llength $near] / 2}]]]
}

# Write the spare table
set handle [open $output/spare_cells.txt w]
puts $handle "# Spare cells of $revision: $spare_count spares and $tie_count tie cells in [dict size $islands] islands,\
[format %.0f $spare_area] um2 ([format %.2f $spare_share]% of [format %.0f $cell_area] um2 of standard cells)"
puts $handle [format "# Grid pitch %.0f um in rows %.1f um apart; nearest island at most %.1f um from any standard cell" \
  $grid_pitch $row_pitch $worst]
puts $handle "# Every spare input is tied low and every output is open. Positions are the lower-left corners."
puts $handle "# name master x_um y_um island region"
dict for {island record} $islands {
  lassign $record x y region tie_nets spares
  foreach name $spares {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie} continue
    lassign [$inst getLocation] cell_x cell_y
    puts $handle [format "%s %s %.2f %.2f %s %s" $name $master [expr {$cell_x / double($unit)}] \
      [expr {$cell_y / double($unit)}] $island $region]
  }
}
puts $handle "# island x_um y_um region tie_nets"
dict for {island record} $islands {
  lassign $record x y region tie_nets
  puts $handle [format "island %s %.2f %.2f %s %s" $island $x $y $region [join $tie_nets ,]]
}
close $handle
puts "spare_cells: wrote $output/spare_cells.txt"

# Count the new nets, and check that no existing net changed its pins
set rerouted 0
dict for {name signature} [net_pins $cells_placed] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} continue
  if {[dict exists $pins_before $name]} {
    error "spare_cells: the pins of $name changed"
  }
  incr rerouted
}
puts "spare_cells: $rerouted tie nets to route"

# Route the tie nets
global_route -end_incremental -congestion_report_file $reports/${revision}_congestion.rpt
detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
puts "spare_cells: detailed routing done"

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/${revision}_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/${revision}_antennas.rpt

# Route again the nets that the extraction leaves open
source flow/lib/extraction_opens.tcl
route_extraction_opens spare_cells $revision

# Count added, resized, moved and removed cells
set cells_after [cell_states]
foreach kind {added resized moved removed} {
  set $kind 0
}
set excepted {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    if {[string match sg13g2_*df* [lindex $state 0]]} {
      lappend excepted $name
    }
  } elseif {[lindex $state 0] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  } elseif {$state ne [dict get $cells_before $name]} {
    incr moved
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
    lappend excepted $name
  }
}
puts "spare_cells: $added cells added, $resized resized, $moved moved, $removed removed of $placed_before placed"
if {$moved + $resized + $removed > 0} {
  error "spare_cells: existing cells changed"
}

# Write the frozen check's exceptions: every new register
# The frozen check counts each added register as a change of the clock tree, even with its clock pin tied low.
set handle [open $output/frozen_except.toml w]
puts $handle "except = \["
foreach name [lsort $excepted] {
  puts $handle "  '$name',"
}
puts $handle "\]"
close $handle

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the database, the DEF and the scan chains, which the spares do not join
write_db $output/final.odb
write_def $output/final.def
file copy -force $chains $output/scan_chains.txt
puts "spare_cells: wrote $output/final.odb, final.def and scan_chains.txt"

# Measure the result
extract_corners ${revision}_after $output/final.odb
file copy -force $spef_dir/${revision}_after.spef $output/final.spef
lassign [report_modes ${revision}_after $output/final.odb] setup_after hold_after
puts [format "spare_cells: after, worst setup %.3f ns and hold %.3f ns over modes and corners" $setup_after \
  $hold_after]

# Draw the final layout
set lefs [list $tech_lef $cell_lef {*}[lmap kind $sram_kinds {string cat $kit/sg13g2_sram/lef/$kind.lef}]]
exec klayout -zz -r flow/lib/route_image.py -rd def_file=$output/final.def -rd lef_files=[join $lefs ,] \
  -rd png_file=$output/final.png
puts "spare_cells: wrote $output/final.png"

# Summarize the round
set handle [open $output/eco_summary.txt w]
foreach {label value} [list revision $revision start $input cells_added $added cells_resized $resized \
    cells_moved $moved cells_removed $removed placed_before $placed_before nets_rerouted $rerouted \
    setup_before $setup_before hold_before $hold_before setup_after $setup_after hold_after $hold_after \
    minutes [expr {([clock seconds] - $started) / 60.0}]] {
  puts $handle [format "%-16s %s" $label $value]
  puts [format "spare_cells: %-16s %s" $label $value]
}
close $handle
