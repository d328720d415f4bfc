#!/bin/sh
# Register traces of low_power against eco_abc in the top-level bench
cd "$(dirname "$0")/../.." || exit 1
exec python3 -B eco/low_power/trace.py "$@"
