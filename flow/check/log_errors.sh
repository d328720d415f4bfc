#!/bin/sh
# Fail on any ERROR line in OpenROAD logs

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "log_errors: $log is missing or empty"
    status=1
    continue
  fi
  if grep -n '^\[ERROR' "$log" | head -5 | sed "s|^|log_errors: $log:|" | grep .; then
    echo "log_errors: $log has ERROR lines"
    status=1
  fi
done
exit $status
