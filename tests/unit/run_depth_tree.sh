#!/usr/bin/env bash
# Depth counter and comparison tree unit test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_depth_tree}
rtl=${RTL_DIR:-$root/rtl}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
jobs=${JOBS:-4}
result=0

mkdir -p "$build"

# Build one size of the testbench
# The C++ is compiled without optimization, because optimizing the
# per-node checks takes about 40 s a size and saves only a few seconds of
# simulation.
compile() {
  local name=$1
  local circuits=$2
  echo "build: $name (CIRCUITS $circuits)"
  if ! verilator --binary --timing -j "$jobs" --Mdir "$build/$name" -MAKEFLAGS "OPT_FAST=-O0" \
      -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module tb_qm_depth_tree -GCIRCUITS="$circuits" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
      "$rtl/qm_clock_gate.sv" \
      "$rtl/qm_depth.sv" \
      "$rtl/qm_max_tree.sv" \
      "$root/tests/unit/tb_qm_depth_tree.sv" \
      > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "FAIL: $name does not build"
    result=1
    return 1
  fi
}

# Build the counter sweep, optimized because it runs for millions of cycles
compile_sweep() {
  local name=$1
  local circuits=$2
  echo "build: $name (CIRCUITS $circuits)"
  if ! verilator --binary --timing -j "$jobs" --Mdir "$build/$name" \
      -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module tb_qm_depth_sweep -GCIRCUITS="$circuits" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
      "$rtl/qm_clock_gate.sv" \
      "$rtl/qm_depth.sv" \
      "$root/tests/unit/tb_qm_depth_sweep.sv" \
      > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "FAIL: $name does not build"
    result=1
    return 1
  fi
}

# Run a build and expect PASS
run_clean() {
  local name=$1
  shift
  local top=tb_qm_depth_tree
  [[ $name == sweep* ]] && top=tb_qm_depth_sweep
  echo "run: $name $*"
  "$build/$name/V$top" "$@" 2>&1 | tee "$build/$name.run.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q '^PASS' "$build/$name.run.log"; then
    echo "FAIL: $name"
    result=1
  fi
}

# Run a build that must stop on the depth assertion
run_assertion() {
  local name=$1
  local plusarg=$2
  local word=$3
  echo "run: $name +$plusarg"
  "$build/$name/Vtb_qm_depth_tree" "+$plusarg" > "$build/$name.$plusarg.log" 2>&1
  local status=$?
  cat "$build/$name.$plusarg.log"
  if [ "$status" -eq 0 ] || ! grep -q "Assertion failed.*depth counter $word" "$build/$name.$plusarg.log"; then
    echo "FAIL: the depth assertion did not fire on $plusarg"
    result=1
  else
    echo "ok: the depth assertion fired on $plusarg"
  fi
}

# Sizes to build, and the counter sweep, every one unless named
sizes=${SIZES:-"512 200 352 sweep"}
wanted() {
  [[ " $sizes " == *" $1 "* ]]
}

if wanted 512 && compile c512 512; then
  run_clean c512 +seed=1
  run_clean c512 +seed=7
  run_assertion c512 underflow underflow
  run_assertion c512 overflow overflow
fi

if wanted 200 && compile c200 200; then
  run_clean c200 +seed=3
fi

# Delivered size, whose partial nodes differ from those of 200 circuits
if wanted 352 && compile c352 352; then
  run_clean c352 +seed=5
fi

# Every step of every counter from every value, at the delivered size only,
# because the counters are alike at every size and the run takes 4.3
# million cycles
if wanted sweep && compile_sweep sweep352 352; then
  run_clean sweep352
fi

if [ "$result" -eq 0 ]; then
  echo "PASS: depth counters and comparison tree"
else
  echo "FAIL: depth counters and comparison tree"
fi
exit "$result"
