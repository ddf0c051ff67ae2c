#!/usr/bin/env bash
# Directed checks of the whole block

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_core}
jobs=${JOBS:-4}
result=0

mkdir -p "$build"

# Build one size of the testbench
compile() {
  local name=$1
  local circuits=$2
  echo "build: $name (CIRCUITS $circuits)"
  if ! verilator --binary --timing -j "$jobs" --Mdir "$build/$name" \
      --top-module tb_core -GCIRCUITS="$circuits" -Wno-fatal -Wno-lint -Wno-style \
      "$root/tests/unit/cell_models.sv" \
      "$root/tb/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
      "$root"/rtl/*.sv \
      "$root/tests/unit/tb_core.sv" \
      > "$build/$name.build.log" 2>&1; then
    tail -n 30 "$build/$name.build.log"
    echo "FAIL: $name does not build"
    result=1
    return 1
  fi
}

# Run one scenario and expect PASS
run() {
  local name=$1
  local scenario=$2
  echo "run: $name $scenario"
  "$build/$name/Vtb_core" "+scenario=$scenario" > "$build/$name.$scenario.log" 2>&1
  local status=$?
  grep -v '^- ' "$build/$name.$scenario.log" | tail -n 12
  if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/$name.$scenario.log"; then
    echo "FAIL: $name $scenario"
    result=1
  fi
}

if compile c512 512; then
  for scenario in ${SCENARIOS:-smoke thresholds rates keep_eof walk_offsets pushout_wait reset}; do
    run c512 "$scenario"
  done
fi

if [ "${SCENARIOS:-range}" != none ] && [[ " ${SCENARIOS:-range} " == *" range "* ]] && compile c200 200; then
  run c200 range
fi

if [ "$result" -eq 0 ]; then
  echo "PASS: core directed checks"
else
  echo "FAIL: core directed checks"
fi
exit "$result"
