#!/bin/sh
# Register equivalence proof of low_power against eco_abc
cd "$(dirname "$0")/../.." || exit 1
exec python3 -B eco/low_power/prove.py "$@"
