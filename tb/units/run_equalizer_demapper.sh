#!/bin/sh
# Equalizer and demapper unit benches
set -e
cd "$(dirname "$0")/../.."
out=build/units/eqdm
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

echo "== vectors"
python3 tb/units/make_unit_vectors.py $out/vectors

echo "== build equalizer_tb"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  -Mdir $out/equalizer_obj --top-module equalizer_tb rtl/drm_scanner_pkg.sv rtl/equalizer.sv rtl/equalizer_range.sv \
  rtl/equalizer_multiplier.sv rtl/sram_1p_256x32.sv rtl/demapper.sv rtl/demapper_soft.sv rtl/demapper_address.sv \
  rtl/sram_1p_1024x16.sv $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/units/equalizer_tb.sv > $out/equalizer_build.log 2>&1

echo "== build demapper_tb"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  -Mdir $out/demapper_obj --top-module demapper_tb rtl/drm_scanner_pkg.sv rtl/demapper.sv rtl/demapper_soft.sv \
  rtl/demapper_address.sv rtl/sram_1p_1024x16.sv $sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/units/demapper_tb.sv > $out/demapper_build.log 2>&1

# Run each bench from two random starts
for seed in 1 2; do
  echo "== equalizer_tb seed $seed"
  $out/equalizer_obj/Vequalizer_tb +vectors=$out/vectors +verilator+rand+reset+2 +verilator+seed+$seed | tee $out/equalizer_$seed.log
  grep -q "BENCH PASS" $out/equalizer_$seed.log
  echo "== demapper_tb seed $seed"
  $out/demapper_obj/Vdemapper_tb +vectors=$out/vectors +verilator+rand+reset+2 +verilator+seed+$seed | tee $out/demapper_$seed.log
  grep -q "BENCH PASS" $out/demapper_$seed.log
done
echo "== equalizer and demapper benches passed"
