#!/bin/bash
# =============================================================================
# xprop_run.sh : four-state run of the slice after reset
# =============================================================================
#
# Usage: tools/xprop_run.sh [RTL_DIR]
# RTL_DIR replaces rtl/ in the design's file list, for a copy with a planted
# fault. The run fails on a non-zero exit of poppy or a missing XPROP PASS.

set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=build/xprop
mkdir -p "$work"

# file list: the design's RTL, the bench package that the macro models
# count into, the macro models and the four-state bench
python3 - "$rtl_dir" > "$work/files.f" <<'PY' || exit 2
import json, sys
rtl_dir = sys.argv[1].rstrip("/")
for name in json.load(open("design.json"))["files"]:
    print(rtl_dir + name[len("rtl"):] if name.startswith("rtl/") else name)
PY
echo tb/fdeq_tb_pkg.sv >> "$work/files.f"
ls tb/models/*.v >> "$work/files.f"
echo tests/xprop/fdeq_xprop_tb.sv >> "$work/files.f"

poppy sim -f "$work/files.f" --top fdeq_xprop_tb --seed 1 --threads 2 --build-threads 2 \
  > "$work/xprop.log" 2>&1
status=$?
cat "$work/xprop.log"

if [ $status -ne 0 ]; then
  echo "xprop: poppy exited with $status"
  exit 1
fi
if ! grep -q "^XPROP PASS" "$work/xprop.log"; then
  echo "xprop: no XPROP PASS in the log"
  exit 1
fi
exit 0
