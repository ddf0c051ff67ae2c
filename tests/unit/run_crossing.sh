#!/usr/bin/env bash
# West port and clock crossing unit test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_crossing}
rtl=${RTL_DIR:-$root/rtl}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
jobs=${JOBS:-4}
seeds=${SEEDS:-"1 2 3"}
test_seeds=${TEST_SEEDS:-4}
result=0

mkdir -p "$build"

# Build the testbench with a random start state
echo "build: tb_qm_crossing"
if ! verilator --binary --timing -j "$jobs" --Mdir "$build/obj" \
    --x-assign unique --x-initial unique --timescale 1ns/1ps --sched-zero-delay \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module tb_qm_crossing \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$rtl/qm_clock_gate.sv" \
    "$rtl/qm_sync.sv" \
    "$rtl/qm_reset_sync.sv" \
    "$rtl/qm_cell_in.sv" \
    "$rtl/qm_cdc_fifo.sv" \
    "$root/tests/unit/tb_qm_crossing.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL: crossing testbench does not build"
  exit 1
fi

# Run each seed and expect PASS
for seed in $seeds; do
  echo "run: seed $seed"
  "$build/obj/Vtb_qm_crossing" "+seed=$seed" "+verilator+seed+$seed" "+verilator+rand+reset+2" \
    2>&1 | tee "$build/seed$seed.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q '^PASS' "$build/seed$seed.log"; then
    echo "FAIL: seed $seed"
    result=1
  fi
done

# Run again with the test enable high and expect PASS
for seed in $test_seeds; do
  echo "run: seed $seed, test enable high"
  "$build/obj/Vtb_qm_crossing" "+seed=$seed" "+verilator+seed+$seed" "+verilator+rand+reset+2" +test_enable \
    2>&1 | tee "$build/test_seed$seed.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q '^PASS' "$build/test_seed$seed.log"; then
    echo "FAIL: seed $seed, test enable high"
    result=1
  fi
done

if [ "$result" -eq 0 ]; then
  echo "PASS: west port and clock crossing"
else
  echo "FAIL: west port and clock crossing"
fi
exit "$result"
