#!/bin/bash
# Strict antenna check of a GDS
set -u -o pipefail

say() { echo "antenna_strict: $*"; }
fail() { echo "antenna_strict: FAIL: $*"; exit 1; }

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR"
  exit 1
fi
GDS=$1
TOPCELL=$2
OUTDIR=$3
HERE=$(cd "$(dirname "$0")" && pwd)
PYTHON=${PYTHON_EXE:-python3}

# Check tools and inputs
command -v klayout >/dev/null || fail "klayout not found"
command -v "$PYTHON" >/dev/null || fail "python ($PYTHON) not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
DECKS=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$DECKS/antenna.drc" ] || fail "PDK antenna deck $DECKS/antenna.drc not found"
[ -f "$DECKS/sg13g2_tech_default.json" ] || fail "PDK rule values $DECKS/sg13g2_tech_default.json not found"
[ -s "$GDS" ] || fail "GDS $GDS not found or empty"
mkdir -p "$OUTDIR" || fail "cannot create $OUTDIR"

# Use absolute paths, because klayout takes a relative report path from the GDS folder
# and exits 0 without a report when that folder does not exist
GDS=$(cd "$(dirname "$GDS")" && pwd)/$(basename "$GDS")
OUTDIR=$(cd "$OUTDIR" && pwd)
DECK=$OUTDIR/antenna_strict.drc
REPORT=$OUTDIR/antenna.lyrdb
LOG=$OUTDIR/antenna.log
SUMMARY=$OUTDIR/antenna_summary.txt
rm -f "$DECK" "$REPORT" "$LOG" "$SUMMARY"

# Make the strict deck
# Count a diode only from the layer that joins it, because the PDK deck lets a diode joined by a
# higher metal cover the lower ones. The diode flag is forced to 0, so every net is held to Ant.b and Ant.d.
say "writing strict deck $DECK"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$DECKS'|" "$DECKS/antenna.drc" >"$DECK" ||
  fail "sed on the PDK deck failed"
[ -s "$DECK" ] || fail "strict deck $DECK is empty"

# Confirm every edit took
grep -qF "put('has_diode', 0)" "$DECK" || fail "diode flag not forced to 0 in $DECK"
grep -qF '{ "d" => diode, var =>' "$DECK" || fail "diode not added to the per-layer nets in $DECK"
grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" "$DECK" || fail "per-layer ratio not gated by the diode in $DECK"
grep -qF "script_dir = '$DECKS'" "$DECK" || fail "rule value folder not set in $DECK"
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$DECK"; then
  fail "original diode flag still present in $DECK"
fi
if cmp -s "$DECKS/antenna.drc" "$DECK"; then
  fail "strict deck is identical to the PDK deck"
fi

# Run the deck
# Pass threads, because the deck otherwise takes every core
THREADS=${ANTENNA_THREADS:-4}
[ "$THREADS" -ge 1 ] 2>/dev/null && [ "$THREADS" -le 4 ] || fail "ANTENNA_THREADS must be 1 to 4, not $THREADS"
say "running klayout on $GDS (top cell $TOPCELL, $THREADS threads), log $LOG"
START=$(date +%s)
klayout -b -r "$DECK" -rd input="$GDS" -rd topcell="$TOPCELL" -rd report="$REPORT" -rd threads="$THREADS" 2>&1 |
  tee "$LOG" |
  sed -u -n -E 's/^.* : (Loading database.*|Total area.*|Starting cumulative.*|Executing rules? Ant\.[a-z].*)$/antenna_strict: deck: \1/p'
STATUS=$?
SECONDS_TAKEN=$(( $(date +%s) - START ))
say "klayout finished in ${SECONDS_TAKEN} s with status $STATUS"

# Check that the run finished
if [ "$STATUS" -ne 0 ]; then
  tail -20 "$LOG" | sed 's/^/antenna_strict: log: /'
  fail "klayout exited with status $STATUS"
fi
grep -q 'Executing rule Ant.i' "$LOG" || fail "deck did not reach its last rule (see $LOG)"
[ -s "$REPORT" ] || fail "report $REPORT not written"

# Read the report
say "reading $REPORT"
"$PYTHON" "$HERE/antenna_strict.py" "$REPORT" "$SUMMARY" --seconds "$SECONDS_TAKEN"
case $? in
  0)
    say "PASS: no antenna markers (summary $SUMMARY)"
    exit 0
    ;;
  1)
    fail "antenna markers found (summary $SUMMARY)"
    ;;
  *)
    fail "report $REPORT could not be read"
    ;;
esac
