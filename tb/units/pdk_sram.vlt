`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDPARAM -file "*/drm_scanner_pkg.sv"
