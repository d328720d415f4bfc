#!/bin/sh
# Scan shift simulation of the stitched netlist (Verilator)
set -e

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
OUT=${OUT:-$ROOT/build/scan}
INPUT=${1:-$ROOT/build/drm_scanner/placed.odb}
CHAIN_LIST=${CHAIN_LIST:-$ROOT/build/drm_scanner/scan_chains.txt}
MARGIN=${MARGIN:-64}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
START=$(date +%s)

# Take a database, or a netlist that is already written
case "$INPUT" in /*) ;; *) INPUT=$PWD/$INPUT ;; esac
case "$CHAIN_LIST" in /*) ;; *) CHAIN_LIST=$PWD/$CHAIN_LIST ;; esac
cd "$ROOT"
for file in "$INPUT" "$CHAIN_LIST" "$CELLS/lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
  if [ ! -f "$file" ]; then
    echo "scan: $file not found"
    echo "SCAN FAIL: missing input"
    exit 1
  fi
done
mkdir -p "$OUT"
case "$INPUT" in
  *.v)
    NAME=$(basename "$INPUT" .v)
    NETLIST=$INPUT
    ;;
  *)
    NAME=$(basename "$INPUT" .odb)
    NETLIST=$OUT/$NAME.v
    echo "scan: writing the netlist of $INPUT"
    SCAN_DB=$INPUT SCAN_NETLIST=$NETLIST \
      openroad -exit -no_init -threads 1 tests/scan/write_netlist.tcl >"$OUT/${NAME}_netlist.log" 2>&1 ||
      { tail -20 "$OUT/${NAME}_netlist.log"; echo "SCAN FAIL: netlist not written"; exit 1; }
    ;;
esac

# Check the chain list against the netlist
PLUSARGS=$(python3 tests/scan/chain_lengths.py "$CHAIN_LIST" "$NETLIST") ||
  { echo "SCAN FAIL: chain lengths unknown"; exit 1; }

# Build cell models from Liberty, and empty stubs of the SRAMs used
# read_liberty leaves out the clock gates, whose model is kept beside this script.
SRAMS=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$NETLIST" | sort -u)
SRAM_LIBS=
for kind in $SRAMS; do
  SRAM_LIBS="$SRAM_LIBS $SRAM/lib/${kind}_typ_1p20V_25C.lib"
done
echo "scan: cell models from Liberty, stubs for $(echo $SRAMS | wc -w) SRAM kinds"
yosys -q -p "read_liberty -ignore_miss_func $CELLS/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
             write_verilog -noattr $OUT/cells.v" >"$OUT/cells.log" 2>&1 ||
  { tail -20 "$OUT/cells.log"; echo "SCAN FAIL: cell models not built"; exit 1; }
if [ -n "$SRAMS" ]; then
  yosys -q -p "read_liberty -lib $SRAM_LIBS; write_verilog -noattr -blackboxes $OUT/srams.v" \
    >"$OUT/srams.log" 2>&1 ||
    { tail -20 "$OUT/srams.log"; echo "SCAN FAIL: SRAM stubs not built"; exit 1; }
else
  : >"$OUT/srams.v"
fi

# Compile the netlist with the testbench
echo "scan: compiling $NETLIST with Verilator"
verilator --binary --timing -j 3 --top-module scan_shift_tb --timescale 1ns/1ps -Wno-lint -Wno-style \
  --Mdir "$OUT/obj_$NAME" -o scan_shift \
  "$OUT/cells.v" "$OUT/srams.v" tests/scan/sg13g2_slgcp_1.v "$NETLIST" tests/scan/scan_shift_tb.sv \
  >"$OUT/${NAME}_verilator.log" 2>&1 ||
  { grep -m 20 -i 'error' "$OUT/${NAME}_verilator.log"; echo "SCAN FAIL: Verilator build"; exit 1; }
echo "scan: compiled in $(($(date +%s) - START)) s"

# Shift every chain and compare
"$OUT/obj_$NAME/scan_shift" +verilator+quiet $PLUSARGS +margin=$MARGIN >"$OUT/$NAME.log" 2>&1 &
SIMULATION=$!
tail -n +1 -f --pid=$SIMULATION "$OUT/$NAME.log" 2>/dev/null &
STATUS=0
wait $SIMULATION || STATUS=$?
wait
if [ $STATUS -ne 0 ] || ! grep -q "^SCAN PASS" "$OUT/$NAME.log"; then
  echo "scan: $NAME FAILED after $(($(date +%s) - START)) s, simulation status $STATUS"
  exit 1
fi
echo "scan: $NAME passed in $(($(date +%s) - START)) s"
