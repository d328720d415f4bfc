#!/bin/sh
# Build and run the scorer, ring node, event output and top-level smoke testbenches
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/control
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"

build() {
  top=$1
  echo "run_control: building $top"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -Mdir "$BUILD/$top" --top-module "$top" -y "$ROOT/rtl" -y "$SRAM" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" "$ROOT/rtl/drm_scanner_pkg.sv" \
    "$ROOT/tb/units/$top.sv" > "$BUILD/$top.log" 2>&1 || { tail -40 "$BUILD/$top.log"; exit 1; }
}

for top in ${*:-scorer_tb ring_node_tb event_out_tb top_smoke_tb}; do
  build "$top"
  echo "run_control: running $top"
  "$BUILD/$top/V$top" | tee "$BUILD/$top.out"
  grep -q "$top: PASS" "$BUILD/$top.out"
done
