# drm_scanner power grid

source flow/config.tcl
source flow/lib/setup.tcl
open_stage scan

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails join the north-south TopMetal1 straps directly, which carry the block's supply pins.
# TopMetal2 belongs to the SoC and gets nothing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grids
# East-west Metal5 straps cross the macros' upright Metal4 supply pins and are joined to TopMetal1 above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_kinds -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that nothing of the grid lies in the keep-out or on TopMetal2
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [lmap value [keepout_box] {expr {round($value * $unit)}}] keep_x1 keep_y1 keep_x2 keep_y2
set inside 0
set top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top
      }
      if {[$box xMax] > $keep_x1 && [$box xMin] < $keep_x2 && [$box yMax] > $keep_y1 && [$box yMin] < $keep_y2} {
        incr inside
      }
    }
  }
}
puts "pdn: $inside grid shapes in the keep-out, $top on TopMetal2"
if {$inside > 0 || $top > 0} {
  error "pdn: the grid reaches the keep-out or TopMetal2"
}

save_stage pdn
