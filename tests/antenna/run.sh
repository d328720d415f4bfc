#!/bin/bash
# Strict antenna check on planted layouts
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/antenna_test
CHECK=$ROOT/flow/check/antenna_strict.sh
PARSER=$ROOT/flow/check/antenna_strict.py
PYTHON=${PYTHON_EXE:-python3}
START=$(date +%s)

fail() {
  echo "antenna: FAIL, $*"
  exit 1
}

# Check the layout generator
"$PYTHON" -c 'import klayout.db' 2>/dev/null || fail "$PYTHON has no klayout module"
rm -rf "$OUT"
mkdir -p "$OUT"

# Build the layouts
for case in bad good late; do
  "$PYTHON" "$ROOT/tests/antenna/make_gds.py" $case "$OUT/$case.gds" || fail "layout $case not built"
done

# Run one layout through the check and return its status
run_case() {
  local case=$1
  local begin
  begin=$(date +%s)
  echo "antenna: running the check on $case.gds"
  "$CHECK" "$OUT/$case.gds" TOP "$OUT/$case"
  local status=$?
  echo "antenna: $case.gds finished in $(( $(date +%s) - begin )) s with status $status"
  return $status
}

# Count the markers in a summary
markers() {
  sed -n 's/^total //p' "$OUT/$1/antenna_summary.txt" 2>/dev/null
}

# Expect the bad gate (ratio 900, no diode) to fail
echo "antenna: bad case, 1 um2 gate under 900 um2 of Metal1 to Metal3 without a diode"
if run_case bad; then
  fail "the bad layout passed"
fi
count=$(markers bad)
[ -n "$count" ] && [ "$count" -ge 1 ] || fail "the bad layout failed without markers"
echo "antenna: bad case rejected with $count markers as expected"

# Expect the same gate with a diode on Metal1 to pass
echo "antenna: good case, the same gate with a 0.64 um2 n+ diode joined on Metal1"
run_case good || fail "the good layout was rejected"
[ "$(markers good)" = 0 ] || fail "the good layout has no clean summary"
echo "antenna: good case accepted as expected"

# Expect a diode joined only through Metal2 to leave Metal1 (ratio 300) unprotected
echo "antenna: late case, 300 um2 of Metal1 on the gate, diode joined only through Metal2"
if run_case late; then
  fail "the late diode layout passed"
fi
grep -q '^Ant.b_Metal1 [1-9]' "$OUT/late/antenna_summary.txt" || fail "the late diode layout has no Ant.b_Metal1 marker"
echo "antenna: late case rejected on Ant.b_Metal1 as expected"

# Feed the parser a cut report and one without categories
echo "antenna: parser on a truncated report"
size=$(wc -c <"$OUT/bad/antenna.lyrdb")
head -c $((size / 2)) "$OUT/bad/antenna.lyrdb" >"$OUT/truncated.lyrdb"
"$PYTHON" "$PARSER" "$OUT/truncated.lyrdb" "$OUT/truncated_summary.txt"
[ $? -eq 2 ] || fail "the truncated report was not refused"
echo "antenna: parser on a report without categories"
printf '%s\n' '<?xml version="1.0" encoding="utf-8"?>' '<report-database>' ' <items>' ' </items>' \
  '</report-database>' >"$OUT/no_categories.lyrdb"
"$PYTHON" "$PARSER" "$OUT/no_categories.lyrdb" "$OUT/no_categories_summary.txt"
[ $? -eq 2 ] || fail "the report without categories was not refused"

echo "antenna: PASS in $(( $(date +%s) - START )) s"
