#!/bin/sh
# Source copy of an ECO revision
set -e
cd "$(dirname "$0")/.."

revision=$1
case "$revision" in
  eco_a) patches="eco/eco_a.patch" ;;
  eco_ab) patches="eco/eco_a.patch eco/eco_b.patch" ;;
  eco_abc) patches="eco/eco_a.patch eco/eco_b.patch eco/eco_c.patch" ;;
  low_power) patches="eco/eco_a.patch eco/eco_b.patch eco/eco_c.patch eco/low_power.patch" ;;
  *) echo "usage: eco/make_copy.sh eco_a|eco_ab|eco_abc|low_power" >&2; exit 1 ;;
esac
copy=build/src/$revision

# Copy the frozen sources
echo "make_copy: $copy"
rm -rf "$copy"
mkdir -p "$copy"
cp -r design.json rtl tb tests model "$copy"/

# Apply the revision's patches in order
for patch in $patches; do
  echo "make_copy: apply $patch"
  (cd "$copy" && patch -p1 --forward --no-backup-if-mismatch --quiet) < "$patch"
done

# Point the RTL and bench files at the copy, because signoff reads every path from the repository root. Test data,
# specification and model stay in the repository, where the bench and the model find them.
python3 - "$copy" <<'PYTHON'
import json
import sys

copy = sys.argv[1]
path = f"{copy}/design.json"
with open(path) as f:
    design = json.load(f)
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
with open(path, "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
PYTHON
echo "make_copy: $copy/design.json reads the copy's RTL and bench"
