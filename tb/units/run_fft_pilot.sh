#!/bin/sh
# Lint, build and run the fft and pilot_search unit benches
set -e
cd "$(dirname "$0")/../.."
out=build/fftps
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
fft_rtl="rtl/drm_scanner_pkg.sv rtl/sram_1p_1024x32.sv $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v rtl/fft_twiddle.sv rtl/fft_address.sv rtl/fft_butterfly.sv rtl/fft.sv"
pilot_rtl="rtl/drm_scanner_pkg.sv rtl/pilot_search_table.sv rtl/pilot_search_power.sv rtl/pilot_search_compare.sv
  rtl/pilot_search.sv"
mkdir -p $out

echo "== lint fft"
verilator --lint-only -Wall +define+FUNCTIONAL --top-module fft tb/units/pdk_sram.vlt $fft_rtl
echo "== lint pilot_search"
verilator --lint-only -Wall --top-module pilot_search tb/units/pdk_sram.vlt $pilot_rtl

echo "== reference bins"
python3 tb/units/fft_reference.py $out

echo "== build fft_tb"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module fft_tb \
  -Mdir $out/fft_sim -o fft_tb $fft_rtl tb/units/fft_tb.sv > $out/fft_build.log 2>&1
echo "== run fft_tb"
$out/fft_sim/fft_tb +data=$out | tee $out/fft_tb.log
grep -q "^PASS fft_tb" $out/fft_tb.log

echo "== build pilot_search_tb"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pilot_search_tb \
  -Mdir $out/pilot_sim -o pilot_search_tb $pilot_rtl tb/units/pilot_search_tb.sv > $out/pilot_build.log 2>&1
echo "== run pilot_search_tb"
$out/pilot_sim/pilot_search_tb | tee $out/pilot_search_tb.log
grep -q "^PASS pilot_search_tb" $out/pilot_search_tb.log
echo "== all unit benches passed"
