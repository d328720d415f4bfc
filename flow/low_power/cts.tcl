# drm_scanner low_power clock trees

source flow/low_power/settings.tcl
source flow/lib/setup.tcl
source flow/lib/clock_tree.tcl
source flow/low_power/clock_tree.tcl
open_stage placed
read_mode func 1
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $routing_layers
# Estimate clock wires with the values that match the routed trees (settings.tcl)
set_wire_rc -clock -resistance [lindex $cts_clock_wire_rc 0] -capacitance [lindex $cts_clock_wire_rc 1]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Find the registers that drive each SRAM port
set sram_pins [sram_clock_pins]
foreach pin $sram_pins {
  lassign $pin inst_name clock_pin
  set launch($pin) [sram_launch_clock_pins $inst_name $clock_pin]
  puts "cts: $inst_name/$clock_pin is driven from [llength $launch($pin)] registers"
}

# Take the SRAM clock pins off their nets
# The tree builder would balance them with the registers. They are hung on an earlier point of the same tree below.
foreach pin $sram_pins {
  lassign $pin inst_name clock_pin
  set iterm [[$block findInst $inst_name] findITerm $clock_pin]
  set home_net($pin) [[$iterm getNet] getName]
  $iterm disconnect
}

# Move each clock gate to the middle of the registers that it gates
# Placement leaves a gate next to its enable logic, and its output then drives a long wire to the root of its own
# tree. At slow that gave 0.6 ns of gate delay and slew, which the tree builder did not expect and balanced other
# branches against with chains of delay buffers. A second pass lets a gate that drives other gates see them at
# their new places.
set gate_moves {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gate_moves $inst
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  set total 0.0
  foreach gate $gate_moves {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue
    lassign [$gate getLocation] old_x old_y
    set new_x [expr {round($sum_x / $count)}]
    set new_y [expr {round($sum_y / $count)}]
    set total [expr {$total + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($unit)}]
    $gate setLocation $new_x $new_y
  }
  puts [format "cts: pass %d moved %d clock gates by %.0f um in all" $pass [llength $gate_moves] $total]
}
detailed_placement
estimate_parasitics -placement

# Build the trees
# The tree builder takes its leaf size from the design's fanout limit, so the limit is lowered to the leaf size
# until the constraints are read again. Clock nets get no non-default rule, because timing repair after the tree
# can stop with ODB-0445 on them.
set_max_fanout $cts_leaf_fanout [current_design]
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_leaf_fanout -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Buffer long leaf wires
# A small gated bank can have its flops a millimetre apart, and its leaf then gives 0.4 ns of slew at slow.
repair_clock_nets -max_wire_length $cts_max_wire_length

# Split clock nets over the kit's fanout limit
# The tree builder's upper levels can branch 16 ways below a small clock gate. Such a net keeps its driver and gets
# a buffer in front of each group of at most a leaf's size of its loads, taken from west to east.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= $clock_fanout_limit} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($cts_leaf_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_split_buffer] clock_split_buffer_$split]
    set branch [odb::dbNet_create $block clock_split_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      set iterm [$block findITerm [lindex $load 2]]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split buffers split clock nets over $clock_fanout_limit loads"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Shrink the balance chains
# A chain of buf_2 cells gives nearly the delay of the tree builder's buf_8 chain where each cell drives only the next.
# The last cell of a chain keeps its size, since it drives the wire to the tree or gates below.
set delay_master [[ord::get_db] findMaster $cts_delay_cell]
set shrunk 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set loads [net_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] == 1 && [is_delay_cell [[lindex $loads 0] getInst]]} {
    $inst swapMaster $delay_master
    incr shrunk
  }
}
puts "cts: $shrunk balance-chain cells shrunk to $cts_delay_cell"

# Size the leaf buffers to their load
# Each leaf keeps room for a flop that a metal-only change joins to it later.
set sized [size_clock_buffers $cts_size_loads $cts_leaf_reserve]
puts "cts: [dict get $sized count] leaf buffers sized, [dict get $sized changed] changed"
foreach {master count} [dict get $sized masters] {
  puts "cts: $count $master"
}
estimate_parasitics -placement

# Balance the branches behind every gate and the ungated branch
# Corrections are halved after the third round: in the first build a full correction overshot and swung back, and
# the loop ended after six rounds with the skew at 0.994 ns.
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach clock_name {core_clk sample_clk ring_clk} {
    incr changed [balance_gate_branches $clock_name $cts_delay_cell $cts_branch_window [expr {$round < 3 ? 1.0 : 0.5}]]
  }
  puts "cts: round $round changed $changed gate branches"
  if {$changed == 0} break
  estimate_parasitics -placement
}

# Walk the buffered tree below a net, returning the net and every buffer output under it
proc tree_nets {net_name} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]
          || [string match sram_clock_buffer_* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Arrival at the driver of a net and its position in microns
proc net_source {net} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      return [list [get_property [get_pins $name] arrival_max_rise] [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list 0.0 [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
}

# Hang each SRAM clock pin on its own buffer from the tree net whose arrival suits it best
# The buffer is placed 5 um from the pin on the logic side and adds about 0.2 ns at slow with its input wire, so the tap
# is chosen that much ahead of the target.
set buffer_delay 0.2
set index 0
foreach pin $sram_pins {
  lassign $pin inst_name clock_pin
  set iterm [[$block findInst $inst_name] findITerm $clock_pin]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set pin_x [expr {$pin_x / double($unit)}]
  set pin_y [expr {$pin_y / double($unit)}]
  set target [expr {[mean_arrival $launch($pin)] - $sram_clock_lead - $buffer_delay}]
  set best ""
  set best_error 1e9
  foreach net [tree_nets $home_net($pin)] {
    lassign [net_source $net] arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set error [expr {abs($arrival - $target) + ($distance > $sram_tap_radius ? 10.0 : 0.0)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $branch
  $iterm connect $branch
  set offset [expr {[[$block findInst $inst_name] getOrient] eq "MX" ? 5 : -5}]
  $buffer setLocation [expr {round($pin_x * $unit)}] [expr {round(($pin_y + $offset) * $unit)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s hung on %s (target %.3f ns)" $inst_name $clock_pin [$best getName] $target]
  incr index
}
estimate_parasitics -placement

# Move a tap up the tree while its SRAM still arrives late
# The wire to a distant tap adds more than the estimate, so each round climbs one buffer and measures again.
for {set round 0} {$round < 5} {incr round} {
  set moved 0
  set index 0
  foreach pin $sram_pins {
    lassign $pin inst_name clock_pin
    set lead [expr {[mean_arrival $launch($pin)] - [pin_arrival $inst_name $clock_pin]}]
    set input [[$block findInst sram_clock_buffer_$index] findITerm A]
    incr index
    if {$lead > $sram_clock_lead - 0.1} continue
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr moved
  }
  puts "cts: round $round moved $moved SRAM taps up"
  if {$moved == 0} break
  estimate_parasitics -placement
}

# Report each SRAM clock's lead over the registers that drive it
foreach pin $sram_pins {
  lassign $pin inst_name clock_pin
  puts [format "cts: %s/%s arrives %.3f ns ahead of its launch registers" $inst_name $clock_pin \
    [expr {[mean_arrival $launch($pin)] - [pin_arrival $inst_name $clock_pin]}]]
}

# Bring port registers near their clock's mean arrival
# Port budgets count from the mean clock arrival over all registers of a clock, and sign-off holds every register on a
# port path to 0.5 ns from it on core_clk, 1.2 ns on ring_clk and 2.44 ns on sample_clk. Registers that the tree
# leaves farther away than the windows of the settings are moved nearer the mean, so that routing and the timing ECO
# have room: in the first build a register left 0.22 ns late here drifted to 0.45 ns at routing, where no leaf near it
# had room. A leaf takes at most 7 sinks this way, one under the kit's fanout limit.
for {set round 0} {$round < 2} {incr round} {
  set moved 0
  foreach {clock_name window} $cts_port_windows {
    incr moved [balance_port_registers $clock_name cts $window 250.0 7 sg13g2_buf_1 0.12]
  }
  puts "cts: round $round moved $moved port registers"
  if {$moved == 0} break
  estimate_parasitics -placement
}

# Give a late port register that found no leaf a buffer of its own from higher up its branch
# This runs once, after the moves above: a trial that moved registers again afterwards sent a lifted register back
# and forth between two such buffers and left buffers without a load.
set lifted 0
foreach {clock_name window} $cts_port_windows {
  incr lifted [lift_late_port_registers $clock_name $window 7 $cts_delay_cell 0.15]
}
puts "cts: $lifted port registers got a clock buffer of their own"
puts "cts: [remove_unloaded_clock_buffers] clock buffers left without a load removed"
estimate_parasitics -placement
foreach {clock_name window} $cts_port_windows {
  puts [format "cts: %s port registers at most %.3f ns from the mean" $clock_name [port_register_spread $clock_name]]
}

# Read the constraints again with the tree built
# The port budgets now count from the registers' mean arrival, through at_mean_arrival.
set ::clock_tree_built 1
read_mode func 1

# Repair setup and hold with both corners loaded
detailed_placement
estimate_parasitics -placement
puts [format "cts: before repair setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns over both corners" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts "cts: [llength [get_cells *]] instances"

save_stage cts
