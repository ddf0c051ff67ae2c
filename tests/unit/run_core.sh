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
      "$root/tests/unit/sdlclkp_model.sv" \
      "$root/tb/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
      "${RTL_DIR:-$root/rtl}"/*.sv \
      "$root/tests/unit/tb_core.sv" \
      "$root/tests/unit/tb_core_gates.sv" \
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

# Circuits above CIRCUITS need a smaller build
scenarios=${SCENARIOS:-smoke thresholds rates keep_eof walk_offsets pushout_wait reset random alternate test_stalls range}
built=""
for scenario in $scenarios; do
  case "$scenario" in
    range) name=c200; circuits=200 ;;
    *) name=c352; circuits=352 ;;
  esac
  if [[ " $built " != *" $name "* ]]; then
    compile "$name" "$circuits" || continue
    built="$built $name"
  fi
  run "$name" "$scenario"
done

# Total the gate figures: every gate must have passed a pulse and held
echo "gates: totals over the scenarios"
if ! cat "$build"/*.log 2>/dev/null | awk '
    /^gate figures:/ { gate = $3; pulses[gate] += $5; skipped[gate] += $7 }
    END {
      if (length(pulses) == 0) { print "FAIL: no gate figures"; exit 1 }
      status = 0
      for (gate in pulses) {
        printf "gates: %s pulses %d, loads skipped %d\n", gate, pulses[gate], skipped[gate]
        if (pulses[gate] == 0 || skipped[gate] == 0) { print "FAIL: gate " gate " was not exercised both ways"; status = 1 }
      }
      exit status
    }'; then
  result=1
fi

if [ "$result" -eq 0 ]; then
  echo "PASS: core directed checks"
else
  echo "FAIL: core directed checks"
fi
exit "$result"
