#!/usr/bin/env bash
# Planted read-and-clear faults

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_mgmt_planted}
rtl=${RTL_DIR:-$root/rtl}
result=0

mkdir -p "$build"

# Plant one fault in a copy of the RTL and expect the management unit test
# to fail with every message named in its logs
plant() {
  local name=$1
  local from=$2
  local to=$3
  shift 3
  local copy=$build/$name

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -rL "$rtl" "$copy/rtl"
  if ! python3 - "$copy/rtl/qm_mgmt.sv" "$from" "$to" <<'PY'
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

  echo "plant: $name, '$from' becomes '$to'"
  RTL_DIR=$copy/rtl BUILD_DIR=$copy/build bash "$root/tests/unit/run_mgmt.sh" > "$copy/run.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "FAIL: $name passed run_mgmt.sh"
    result=1
    return 1
  fi
  for message in "$@"; do
    if ! grep -qs -- "$message" "$copy/run.log"; then
      echo "FAIL: $name failed run_mgmt.sh without '$message' (log $copy/run.log)"
      result=1
      return 1
    fi
  done
  echo "ok: $name caught: $(grep -m1 '^ERROR' "$copy/run.log" | cut -c1-160)"
}

# Opcode 4 ignored, as in release 1.1
plant ignored "assign read_opcode = opcode == OPCODE_READ || opcode == OPCODE_READ_CLEAR;" \
  "assign read_opcode = opcode == OPCODE_READ;" \
  "response_pending 0, expected 1" "FAIL: seed1" "FAIL: test_seed3"

# An event in the sample cycle lost by the clear
plant drop_lost "dropped_q <= 32'(drop);" "dropped_q <= '0;" "word 5:" "FAIL: seed1" "FAIL: test_seed3"
plant pushout_lost "pushed_out_q <= 32'(pushout);" "pushed_out_q <= '0;" "word 6:" "FAIL: seed1" "FAIL: test_seed3"

# An event in the sample cycle returned and also kept after the clear
plant drop_twice "dropped_sample_q <= dropped_q;" "dropped_sample_q <= dropped_q + 32'(drop && counter_clear);" \
  "word 5:" "FAIL: seed1" "FAIL: test_seed3"
plant pushout_twice "pushed_out_sample_q <= pushed_out_q;" \
  "pushed_out_sample_q <= pushed_out_q + 32'(pushout && counter_clear);" "word 6:" "FAIL: seed1" "FAIL: test_seed3"

# Gate enables without the clear, which the open gates of test mode hide
plant drop_gate ".enable      (drop || counter_clear)," ".enable      (drop)," \
  "u_dropped_gate: 0 pulses, expected 1" "word 5:" "FAIL: seed1" "PASS: management unit, seed 3, test enable 1"
plant pushout_gate ".enable      (pushout || counter_clear)," ".enable      (pushout)," \
  "u_pushed_out_gate: 0 pulses, expected 1" "word 6:" "FAIL: seed1" "PASS: management unit, seed 3, test enable 1"

# Clear ignored in test mode, which only the test mode runs show
plant test_mode_clear "assign counter_clear = gather && opcode == OPCODE_READ_CLEAR;" \
  "assign counter_clear = gather && opcode == OPCODE_READ_CLEAR && !test_enable;" \
  "word 5:" "FAIL: test_seed3" "PASS: management unit, seed 1, test enable 0"

# Counter that counts every gated edge, which only test mode shows
plant drop_hold "dropped_q <= dropped_q + 32'(drop);" "dropped_q <= dropped_q + 32'd1;" \
  "word 5:" "FAIL: test_seed3" "PASS: management unit, seed 1, test enable 0"

# Response kept through a core reset
plant pending_reset $'      response_pending <= 1\'b0;\n    end else if (gather)' \
  $'      response_pending <= response_pending;\n    end else if (gather)' \
  "response_pending high in reset" "FAIL: seed1"

if [ "$result" -eq 0 ]; then
  echo "PASS: every planted read-and-clear fault was caught"
else
  echo "FAIL: planted read-and-clear faults"
fi
exit "$result"
