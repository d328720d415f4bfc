# drm_scanner scan replacement

source flow/config.tcl
source flow/lib/setup.tcl
open_stage floorplan
read_mode func

# Swap every flop for its scan twin
# This must come before the power grid, because scan_replace stops on IHP once the grid is built.
set_dont_use $dont_use
scan_replace

# Check that no plain flop is left
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan
  }
}
puts "scan: $scan scan flops, $plain plain flops"
if {$plain > 0} {
  error "scan: $plain flops were not replaced"
}

save_stage scan
