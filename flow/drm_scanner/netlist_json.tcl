# drm_scanner netlist as JSON

yosys -import
source flow/config.tcl

# Read kit cells and macros as black boxes with pin directions
read_liberty -lib -ignore_miss_func $cell_lib(slow)
foreach kind $sram_kinds {
  read_liberty -lib -ignore_miss_func $kit/sg13g2_sram/lib/${kind}_$sram_suffix(slow).lib
}

# Write the netlist with its names as they are
read_verilog $::env(NETLIST)
hierarchy -top $design
write_json $::env(NETLIST_JSON)
puts "netlist_json: wrote $::env(NETLIST_JSON)"
