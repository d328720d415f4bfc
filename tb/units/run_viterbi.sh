#!/bin/sh
# Viterbi unit bench over several seeds
set -e
cd "$(dirname "$0")/../.."
out=build/units/viterbi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

echo "== build viterbi_tb"
verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module viterbi_tb -Mdir $out/obj \
  rtl/drm_scanner_pkg.sv rtl/viterbi_acs.sv rtl/viterbi_branch.sv rtl/viterbi_trellis.sv rtl/viterbi_traceback.sv \
  rtl/viterbi_crc.sv rtl/viterbi.sv rtl/sram_2p_256x32.sv \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/units/viterbi_tb.sv > $out/build.log 2>&1

for seed in 1 2 3 4 5; do
  echo "== viterbi_tb seed $seed"
  $out/obj/Vviterbi_tb +seed=$seed | tee $out/seed_$seed.log
  grep -q "^PASS viterbi_tb" $out/seed_$seed.log
done
echo "== viterbi benches passed"
