#!/bin/sh
# Four-state simulation of the RTL after reset (Icarus)
set -e

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-$ROOT/build/fourstate/$(echo "$RTL_DIR" | tr '/' '_')}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
MACROS="$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
mkdir -p "$OUT"
cd "$ROOT"

# Elaborate the SystemVerilog with Yosys, because Icarus lacks some constructs the RTL uses
echo "fourstate: elaborating RTL from $RTL_DIR"
RTL="$RTL_DIR/drm_scanner_pkg.sv $(ls "$RTL_DIR"/*.sv | grep -v drm_scanner_pkg | tr '\n' ' ')"
yosys -q -p "read_verilog -lib -DFUNCTIONAL $(echo $MACROS);
             read_liberty -lib $CELLS/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
             read_slang $RTL --top drm_scanner;
             hierarchy -top drm_scanner; proc; opt_clean;
             write_verilog -noattr $OUT/drm_scanner_rtl.v"

echo "fourstate: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$OUT/fourstate.vvp" \
  "$OUT/drm_scanner_rtl.v" $MACROS \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$CELLS/verilog/sg13g2_stdcell.v" "$CELLS/verilog/sg13g2_udp.v" \
  tests/fourstate/fourstate_tb.sv 2>&1 | grep -v "sorry: ifnone" || true
test -f "$OUT/fourstate.vvp"

echo "fourstate: simulating"
vvp -n "$OUT/fourstate.vvp" | tee "$OUT/fourstate.log"
grep -q "FOURSTATE PASS" "$OUT/fourstate.log"
