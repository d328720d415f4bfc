#!/bin/sh
# Build and run the capture, acquisition and corrections testbenches
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/front
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL=$ROOT/rtl
mkdir -p "$BUILD"

build() {
  top=$1
  shift
  echo "run_front: building $top"
  verilator --binary --timing -j 2 -Wno-fatal -Mdir "$BUILD/$top" --top-module "$top" "$@" > "$BUILD/$top.log" 2>&1 || { cat "$BUILD/$top.log"; exit 1; }
}

# Capture
build capture_tb "$RTL/sync_cell.sv" "$RTL/sram_1p_1024x32.sv" "$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$RTL/capture.sv" "$ROOT/tb/units/capture_tb.sv"
"$BUILD/capture_tb/Vcapture_tb"

# Corrections
build corrections_tb "$RTL/sync_cell.sv" "$RTL/corrections.sv" "$ROOT/tb/units/corrections_tb.sv"
"$BUILD/corrections_tb/Vcorrections_tb"

# CORDIC angle
build acquisition_cordic_tb "$RTL/acquisition_cordic.sv" "$ROOT/tb/units/acquisition_cordic_tb.sv"
"$BUILD/acquisition_cordic_tb/Vacquisition_cordic_tb"

# Acquisition, fed through capture
build acquisition_tb "$RTL/sync_cell.sv" "$RTL/sram_1p_1024x32.sv" "$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$RTL/capture.sv" "$RTL/acquisition_multiplier.sv" \
  "$RTL/acquisition_cordic.sv" "$RTL/acquisition.sv" "$ROOT/tb/units/acquisition_tb.sv"
for case in "B 1 0.2 4000 15" "A 2 0.2 4000 15" "C 3 -0.3 4000 15" "D 4 0.45 4000 15" "B 5 -0.2 4000 15" \
            "A 6 0.2 300 10" "B 7 0.2 8000 30" "none 8 0 4000 0"; do
  set -- $case
  hex=$BUILD/acquisition_$1_$2.hex
  expected=$(python3 "$ROOT/tb/units/acquisition_signal.py" --mode "$1" --seed "$2" --offset "$3" --rms "$4" \
    --snr "$5" --output "$hex")
  echo "run_front: acquisition mode $1, seed $2, offset $3, RMS $4, SNR $5 dB"
  "$BUILD/acquisition_tb/Vacquisition_tb" +samples="$hex" $expected
done
