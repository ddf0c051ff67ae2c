#!/usr/bin/env bash
# Top-level testbench: build once, run every test

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-$root/build/bench}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-10}

# Sign-off takes at most twelve runs, so design.json leaves out the second
# seed of the random resets
runs=(
  "+test=workload"
  "+test=latency"
  "+test=pushout"
  "+test=walk"
  "+test=link"
  "+test=circuits"
  "+test=contention"
  "+test=management"
  "+test=reset_line"
  "+test=reset_core"
  "+test=reset_random +seed=1"
  "+test=reset_random +seed=2"
  "+test=test_mode"
)

# Pick the runs named on the command line
if [ $# -gt 0 ]; then
  runs=("$@")
fi

bench_files=(
  tb/qm_bench_clock.sv
  tb/qm_bench_pkg.sv
  tb/qm_scoreboard_pkg.sv
  tb/qm_west_driver.sv
  tb/qm_east_controller.sv
  tb/qm_scheduler.sv
  tb/dharana_qm_tb.sv
)

# Add the clock gate check. It reaches inside the design, which the sign-off
# bench must not do, so it is bound in here and is not listed in design.json.
bench_files+=(tb/qm_clock_gate_check.sv)

# Take the design's files in the order of design.json, else every file in rtl/
if [ -f design.json ]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  design_files=("${design_files[@]/#rtl\//$rtl_dir/}")
else
  design_files=("$rtl_dir"/*.sv)
fi

mkdir -p "$build"

# Build
echo "build: $build"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --threads 1 --Mdir "$build/obj" \
    --top-module dharana_qm_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= +incdir+tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "${design_files[@]}" \
    tb/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "${bench_files[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL: the testbench does not build"
  exit 1
fi
echo "build: $(( $(date +%s) - start )) s"

# Run each test
passed=0
failed=0
total_ms=0
summary=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  echo "run: $run"
  begin=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/Vdharana_qm_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  grep -E '^(FIGURE|ERROR|BENCH)' "$log" | head -n 12
  # Judge the lines before the simulator's own closing report
  last=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE ' | grep -v '^ *$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$(( passed + 1 ))
    summary+=("PASS  $(printf '%6d' "$ms") ms  $run")
  else
    failed=$(( failed + 1 ))
    summary+=("FAIL  $(printf '%6d' "$ms") ms  $run  (log $log)")
  fi
done

echo "summary:"
for line in "${summary[@]}"; do
  echo "  $line"
done
echo "total run time: $(( total_ms / 1000 )).$(( (total_ms % 1000) / 100 )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
