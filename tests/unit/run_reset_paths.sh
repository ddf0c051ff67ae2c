#!/usr/bin/env bash
# Line-domain reset paths

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_reset_paths}

mkdir -p "$build"
rm -f "$build/netlist.json"

# List the sources in the design's file order
if ! files=$(python3 - "$root/design.json" "$rtl" <<'PY'
import json
import os
import sys

design, rtl = sys.argv[1:3]
for path in json.load(open(design))["files"]:
    source = os.path.join(rtl, os.path.basename(path))
    if not os.path.isfile(source):
        sys.exit(f"{source} is missing")
    print(source)
PY
); then
  echo "FAIL: sources cannot be listed from design.json"
  exit 1
fi

# Elaborate flat
echo "reset paths: elaborating $(echo "$files" | wc -l) files from $rtl"
if ! RTL_FILES=$(echo $files) NETLIST=$build/netlist.json \
    yosys -q -l "$build/elaborate.log" -c "$root/tests/unit/reset_paths.tcl"; then
  tail -n 20 "$build/elaborate.log"
  echo "FAIL: the RTL does not elaborate"
  exit 1
fi

# Check the paths from each reset
python3 "$root/tests/unit/reset_paths.py" "$build/netlist.json" 2>&1 | tee "$build/reset_paths.log"
