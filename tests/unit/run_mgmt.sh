#!/usr/bin/env bash
# Management unit test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_mgmt}
rtl=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-4}
seeds=${SEEDS:-"1 2"}
test_seeds=${TEST_SEEDS:-"3 4"}
result=0

mkdir -p "$build"

# Build the testbench
echo "build: tb_qm_mgmt"
if ! verilator --binary --timing -j "$jobs" --Mdir "$build/obj" --timescale 1ns/1ps \
    --top-module tb_qm_mgmt -Wno-fatal -Wno-lint -Wno-style \
    "$root/tests/unit/sdlclkp_model.sv" \
    "$rtl/qm_clock_gate.sv" \
    "$rtl/qm_mgmt.sv" \
    "$root/tests/unit/tb_qm_mgmt.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL: management testbench does not build"
  exit 1
fi

# Run one seed and expect PASS
run() {
  local name=$1
  shift
  echo "run: $name"
  "$build/obj/Vtb_qm_mgmt" "$@" > "$build/$name.log" 2>&1
  local status=$?
  cat "$build/$name.log"
  if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/$name.log"; then
    echo "FAIL: $name"
    result=1
  fi
}

# Functional mode, then test mode with every clock gate open
for seed in $seeds; do
  run "seed$seed" "+seed=$seed"
done
for seed in $test_seeds; do
  run "test_seed$seed" "+seed=$seed" +test_enable
done

if [ "$result" -eq 0 ]; then
  echo "PASS: management unit"
else
  echo "FAIL: management unit"
fi
exit "$result"
