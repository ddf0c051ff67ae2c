#!/usr/bin/env bash
# Planted clock gate faults

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_planted}
faults=${FAULTS:-all}
result=0

mkdir -p "$build"

# Plant one fault in a copy of the RTL and expect its unit test to fail
# with every message named in one of its logs
plant() {
  local name=$1
  local file=$2
  local from=$3
  local to=$4
  local test=$5
  shift 5
  local copy=$build/$name

  if [ "$faults" != all ] && [[ " $faults " != *" $name "* ]]; then
    return 0
  fi

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  if ! python3 - "$copy/rtl/$file" "$from" "$to" <<'PY'
import sys

path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"plant: '{old}' found {text.count(old)} times in {path}, expected once")
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "FAIL: $name could not be planted"
    result=1
    return 1
  fi

  echo "plant: $name, $file: '$from' becomes '$to'"
  RTL_DIR=$copy/rtl BUILD_DIR=$copy/build SEEDS=1 SCENARIOS=random "$root/tests/unit/$test" > "$copy/run.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL: $name passed $test"
    result=1
    return 1
  fi
  for message in "$@"; do
    if ! grep -rqs --include='*.log' -- "$message" "$copy"; then
      echo "FAIL: $name failed $test without '$message' (log $copy/run.log)"
      result=1
      return 1
    fi
  done
  echo "ok: $name caught by $test: $(grep -rhs --include='*.log' -m1 -e "$1" "$copy" | head -n 1 | cut -c1-160)"
}

# Crossing buffer word gates
plant cdc_enable_high qm_cdc_fifo.sv ".enable      (load)," ".enable      (1'b1)," run_crossing.sh \
  "gate: 1 pulses, expected 0"
plant cdc_enable_low qm_cdc_fifo.sv ".enable      (load)," ".enable      (1'b0)," run_crossing.sh \
  "gate: 0 pulses, expected 1" "ungated copy"

# Comparison tree stage gates
plant tree_enable_high qm_max_tree.sv ".enable      (change)," ".enable      (1'b1)," run_depth_tree.sh \
  "1 pulses, expected 0"
plant tree_enable_low qm_max_tree.sv ".enable      (change)," ".enable      (1'b0)," run_depth_tree.sh \
  "0 pulses, expected 1" "ungated copy"

# Management and east port gates, in the random scenario of the core test
for gate in dropped:drop pushed_out:pushout command:command_load gather:gather; do
  name=${gate%%:*}
  enable=${gate#*:}
  plant "mgmt_${name}_high" qm_mgmt.sv ".enable      ($enable)," ".enable      (1'b1)," run_core.sh \
    "u_mgmt.u_${name}_gate: 1 pulses, expected 0"
  plant "mgmt_${name}_low" qm_mgmt.sv ".enable      ($enable)," ".enable      (1'b0)," run_core.sh \
    "u_mgmt.u_${name}_gate: 0 pulses, expected 1" "ungated copy"
done
for gate in fifo:fifo_load skid:skid_load; do
  name=${gate%%:*}
  enable=${gate#*:}
  plant "east_${name}_high" qm_east_out.sv ".enable      ($enable)," ".enable      (1'b1)," run_core.sh \
    "u_east_out.u_${name}_gate: 1 pulses, expected 0"
  plant "east_${name}_low" qm_east_out.sv ".enable      ($enable)," ".enable      (1'b0)," run_core.sh \
    "u_east_out.u_${name}_gate: 0 pulses, expected 1" "ungated copy"
done

if [ "$result" -eq 0 ]; then
  echo "PASS: every planted clock gate fault was caught"
else
  echo "FAIL: planted clock gate faults"
fi
exit "$result"
