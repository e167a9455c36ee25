#!/usr/bin/env bash
# Patched copy of the RTL and tests for the ECO revision
set -euo pipefail
cd "$(dirname "$0")/.."

eco_build=${1:-build/eco}
source_copy=$eco_build/src

rm -rf "$source_copy"
mkdir -p "$source_copy"
cp -r rtl tb tests model design.json "$source_copy"/

# both patches are tried before either is applied, so a half-patched copy is never left
for patch_file in eco/rtl.patch eco/tb.patch; do
  if ! patch -p1 --dry-run --batch --silent -d "$source_copy" < "$patch_file" > /dev/null; then
    patch -p1 --dry-run --batch -d "$source_copy" < "$patch_file" >&2 || true
    echo "eco: $patch_file does not apply to this tree" >&2
    rm -rf "$source_copy"
    exit 1
  fi
done
for patch_file in eco/rtl.patch eco/tb.patch; do
  patch -p1 --batch --no-backup-if-mismatch -d "$source_copy" < "$patch_file"
done

# The copy keeps its own design.json, so its scripts run inside it. Sign-off reads paths from the repository
# root, and gets a second one beside the copy.
python3 - "$source_copy" "$eco_build/design.json" <<'PYTHON'
import json
import sys

source_copy, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source_copy}/design.json"))
design["files"] = [f"{source_copy}/{name}" for name in design["files"]]
design["inc"] = [f"{source_copy}/{name}" for name in design["inc"]]
design["bench"]["files"] = [f"{source_copy}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{source_copy}/{name}" for name in design["bench"]["inc"]]
design["bench"]["data"] = [f"{source_copy}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{source_copy}/{design['model']}"
json.dump(design, open(target, "w"), indent=2)
PYTHON

echo "eco: patched copy in $source_copy"
