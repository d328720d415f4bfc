#!/bin/sh
# Check the log check on a clean log, a planted ERROR line and a missing log

set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check=flow/check/log_errors.sh

printf '%s\n' "[INFO GRT-0001] routed" "[WARNING STA-1554] not an ERROR line" "stage: done" > "$work/clean.log"
sed '2a [ERROR STA-2204] get_property NULL is not an object.' "$work/clean.log" > "$work/planted.log"

echo "flow_log: clean log"
sh $check "$work/clean.log" || { echo "flow_log: FAIL, the clean log was rejected"; exit 1; }
echo "flow_log: planted ERROR line"
if sh $check "$work/planted.log"; then
  echo "flow_log: FAIL, the planted ERROR line passed"
  exit 1
fi
echo "flow_log: missing log"
if sh $check "$work/none.log"; then
  echo "flow_log: FAIL, a missing log passed"
  exit 1
fi
echo "flow_log: PASS"
