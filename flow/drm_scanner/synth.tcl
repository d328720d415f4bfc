# drm_scanner synthesis

yosys -import
source flow/config.tcl
file mkdir $build_dir

# Read kit cells and macros as black boxes
read_liberty -lib -ignore_miss_func $cell_lib(slow)
foreach kind $sram_kinds {
  read_liberty -lib -ignore_miss_func $kit/sg13g2_sram/lib/${kind}_$sram_suffix(slow).lib
}

# Read the RTL
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate flat, leaving cell mapping to the steps below
# These are the steps of Yosys's synth command without fsm, and with -keepdc on every optimization. State machines then
# keep their RTL encoding, and registers without a reset or initial value are neither merged nor removed, so that
# every RTL register keeps a partner of its own name in the netlist for the register-by-register comparison.
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
opt_clean -purge

# Gate enabled register banks
# The test pin is tied low by clockgate and then moved to scan_en, so that every inferred gate is open during shift.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_bank
set inferred 0
foreach gate [split [string trim [tee -q -s result.string select -list t:$clock_gate_cell]] "\n"] {
  if {![string match {*$auto$clockgate*} $gate]} continue
  connect -port [lindex [split $gate /] 1] SCE scan_en
  incr inferred
}
puts "synth: $inferred inferred clock gates moved to scan_en"

# Keep register names
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic
dfflibmap -liberty $cell_lib(slow) {*}[concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
opt -keepdc

# Restrict the logic to the given cells, for a change that can only use spare cells
set abc_dont_use $synth_dont_use
if {[info exists ::env(SYNTH_CELLS)]} {
  set handle [open $cell_lib(slow)]
  set names [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]]
  close $handle
  foreach {- name} $names {
    if {$name ni $::env(SYNTH_CELLS)} {
      lappend abc_dont_use $name
    }
  }
  puts "synth: logic mapped onto [llength $::env(SYNTH_CELLS)] cell types"
}

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $clock_period_ps -script flow/drm_scanner/abc.script -liberty $cell_lib(slow) -constr $constraints \
  {*}[concat {*}[lmap cell $abc_dont_use {list -dont_use $cell}]]

# Clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and report
tee -o $build_dir/synth_check.rpt check -mapped
tee -q -o $build_dir/synth_stat.rpt stat -liberty $cell_lib(slow)

# Count logic cells without buffers and ties
proc count_cells {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set total [count_cells t:sg13g2_*]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tie*]
set macros [count_cells t:RM_IHPSG13_*]
set flops [count_cells t:sg13g2_dfrbp*]
set gated [count_cells t:$clock_gate_cell]
set report [open $build_dir/synth_cells.rpt w]
foreach {label value} [list cells $total buffers $buffers ties $ties logic_cells [expr {$total - $buffers - $ties}] \
    flip_flops $flops clock_gates $gated macros $macros] {
  puts $report [format "%-12s %8s" $label $value]
  puts [format "synth: %-12s %8s" $label $value]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
