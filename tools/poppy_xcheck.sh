#!/usr/bin/env bash
# Four-state check of the control outputs in Poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-$root/build/xcheck}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${SEED:-1}

mkdir -p "$build"

# List the sources: kit cells as a library, then the design and the bench
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale 1ns/1ps"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  ls "$rtl_dir"/*.sv
  echo "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "tb/qm_xcheck_tb.sv"
} > "$build/files.f"

# Simulate in four states
echo "xcheck: poppy sim, seed $seed"
poppy sim -f "$build/files.f" --top qm_xcheck_tb --seed "$seed" --threads 1 > "$build/xcheck.log" 2>&1
status=$?
grep -E '^(xcheck|ERROR|PASS|FAIL)' "$build/xcheck.log" | head -n 40

if [ "$status" -eq 0 ] && grep -q '^PASS' "$build/xcheck.log" && ! grep -q '^FAIL' "$build/xcheck.log"; then
  echo "PASS: four-state check of the control outputs"
  exit 0
fi
tail -n 20 "$build/xcheck.log"
echo "FAIL: four-state check of the control outputs (log $build/xcheck.log)"
exit 1
