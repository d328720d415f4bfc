#!/bin/sh
# Read-back of the hand-off views
set -e

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
VIEWS=${1:-$ROOT/build/drm_scanner/${REVISION:-base}/views}
WORK=${WORK:-$VIEWS/check}
OUTPUT=${OUTPUT:-m_axis_event_tvalid}
CORNERS="slow typ fast"

fail() {
  echo "views: $1"
  echo "VIEWS FAIL"
  exit 1
}

# Check that every view is there
cd "$ROOT"
FILES="drm_scanner.lef drm_scanner.v drm_scanner_pg.v drm_scanner_func.sdc drm_scanner_shift.sdc"
for corner in $CORNERS; do
  FILES="$FILES drm_scanner_$corner.lib drm_scanner_$corner.spef"
done
for file in $FILES; do
  [ -s "$VIEWS/$file" ] || fail "$VIEWS/$file missing or empty"
done
command -v sta >/dev/null || fail "sta not found"
mkdir -p "$WORK"
echo "views: all $(echo $FILES | wc -w) views present in $VIEWS"

# List the signal pins of the abstract
awk '/^  PIN /{name=$2} /USE SIGNAL/{print name}' "$VIEWS/drm_scanner.lef" | sort >"$WORK/lef_ports.txt"
[ -s "$WORK/lef_ports.txt" ] || fail "drm_scanner.lef has no signal pins"
! grep -q 'LAYER TopMetal2' "$VIEWS/drm_scanner.lef" || fail "drm_scanner.lef has shapes on TopMetal2, which belongs to the SoC"
echo "views: drm_scanner.lef has $(wc -l <"$WORK/lef_ports.txt") signal pins and nothing on TopMetal2"

# Read every Liberty view in OpenSTA and compare its ports with the abstract
for corner in $CORNERS; do
  LIBERTY=$VIEWS/drm_scanner_$corner.lib OUTPUT=$OUTPUT WORK=$WORK \
    sta -no_init -no_splash -exit tests/views/liberty_view.tcl >"$WORK/$corner.log" 2>&1 ||
    { tail -5 "$WORK/$corner.log"; fail "drm_scanner_$corner.lib not read"; }
  grep '^views:' "$WORK/$corner.log"
  sort "$WORK/drm_scanner_${corner}_ports.txt" >"$WORK/${corner}_ports.txt"
  if ! diff "$WORK/lef_ports.txt" "$WORK/${corner}_ports.txt" >"$WORK/${corner}_ports.diff"; then
    head -5 "$WORK/${corner}_ports.diff"
    fail "drm_scanner_$corner.lib and drm_scanner.lef differ in their signal ports"
  fi
done

# Check that the output gets faster from slow to fast
DELAYS=$(for corner in $CORNERS; do
  awk '/clock-to-output/{print $5}' "$WORK/$corner.log"
done | tr '\n' ' ')
echo $DELAYS | awk '{exit !(NF == 3 && $1 > $2 && $2 > $3)}' ||
  fail "clock-to-output of $OUTPUT is not ordered slow > typ > fast: ${DELAYS}ns"
echo "views: $OUTPUT clock-to-output slow > typ > fast (${DELAYS}ns)"
echo "VIEWS PASS"
