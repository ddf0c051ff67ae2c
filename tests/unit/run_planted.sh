#!/usr/bin/env bash
# Planted faults

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_planted}
faults=${FAULTS:-all}
result=0

mkdir -p "$build"

# Plant one fault in a copy of the RTL and expect its unit test to fail
# with every message named in one of its logs. The core scenarios and the
# tree sizes can be set for one fault with scenarios=... and sizes=... in
# front of the call.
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
  RTL_DIR=$copy/rtl BUILD_DIR=$copy/build SEEDS=1 SCENARIOS="${scenarios:-random}" SIZES="${sizes:-}" \
    "$root/tests/unit/$test" > "$copy/run.log" 2>&1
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

# Crossing buffer words without the load condition kept in front, which
# only the run with the test enable high can show
plant cdc_word_hold qm_cdc_fifo.sv $'        if (load) begin\n          word_q <= write_data;\n        end' \
  '        word_q <= write_data;' run_crossing.sh \
  "ungated copy" "test enable 1, "
plant cdc_circuit_hold qm_cdc_fifo.sv $'          if (load) begin\n            circuit_q <= write_circuit;\n          end' \
  '          circuit_q <= write_circuit;' run_crossing.sh \
  "ungated copy" "test enable 1, "

# West port word registers loaded on ready, which a line reset clears
# inside their capture window
plant port_word_on_ready qm_cell_in.sv "if (cin_valid) begin" "if (ready_q) begin" run_race.sh \
  "committed with word 12 corrupted"
plant port_word_on_ready_paths qm_cell_in.sv "if (cin_valid) begin" "if (ready_q) begin" run_reset_paths.sh \
  "line reset rst_line_n reaches u_cell_in.data_q"

# Comparison tree stage gates
plant tree_enable_high qm_max_tree.sv ".enable      (load_q)," ".enable      (1'b1)," run_depth_tree.sh \
  "1 pulses, expected 0"
plant tree_enable_low qm_max_tree.sv ".enable      (load_q)," ".enable      (1'b0)," run_depth_tree.sh \
  "0 pulses, expected 1" "ungated copy"

# Loads that do not reach a stage: a counter's push-out update left out,
# and the right half of a node without a register left out
plant depth_updating_pushout qm_depth.sv \
  "assign updating[FIRST + e] = increment || dequeue_decrement || pushout_decrement;" \
  "assign updating[FIRST + e] = increment || dequeue_decrement;" run_depth_tree.sh \
  "updating of circuit" "ungated copy"
plant tree_through_left qm_max_tree.sv \
  "assign node_next[NODE] = node_next[2 * NODE] || node_next[2 * NODE + 1];" \
  "assign node_next[NODE] = node_next[2 * NODE];" run_depth_tree.sh \
  "0 pulses, expected 1" "ungated copy"

# Partial nodes of the delivered size: the load from the right half left
# out, and the enable stuck at 1
sizes=352 plant tree_partial_right qm_max_tree.sv \
  "load_q <= node_next[2 * NODE] || node_next[2 * NODE + 1];" \
  "load_q <= node_next[2 * NODE] || (USED == SPAN && node_next[2 * NODE + 1]);" run_depth_tree.sh \
  "level 9 node 0 (circuits from 0): 0 pulses, expected 1" "FAIL: CIRCUITS 352"
sizes=352 plant tree_partial_high qm_max_tree.sv ".enable      (load_q)," ".enable      (load_q || USED != SPAN)," \
  run_depth_tree.sh "level 8 node 1 (circuits from 256): 1 pulses, expected 0"

# Management and east port gates, in the random scenario of the core test
for gate in "dropped:drop || counter_clear" "pushed_out:pushout || counter_clear" command:command_load gather:gather; do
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

# Skid register without the load condition kept in front, which only a
# stall of two cycles in test mode can show
scenarios="alternate test_stalls" plant east_skid_hold qm_east_out.sv \
  $'    if (skid_load) begin\n      skid_q <= upstream;\n    end' '    skid_q <= upstream;' run_core.sh \
  "east skid register holds" "east cell mismatch" "FAIL: c352 test_stalls"

# Management registers without the load conditions kept in front, shown
# by the threshold write and read in test mode
scenarios="alternate test_stalls" plant mgmt_command_hold qm_mgmt.sv \
  $'    if (command_load) begin\n      command_q <= read_data;\n    end' '    command_q <= read_data;' run_core.sh \
  "command_q" "ungated copy" "FAIL: c352 test_stalls"
scenarios="alternate test_stalls" plant mgmt_gather_hold qm_mgmt.sv \
  $'    if (gather) begin\n      response_command_q <= command_q;' $'    begin\n      response_command_q <= command_q;' run_core.sh \
  "response register" "ungated copy" "FAIL: c352 test_stalls"

# Skid FIFO gate closed on a shift without a new word, as in every second
# cycle of a strict alternation
scenarios="alternate test_stalls" plant east_fifo_shift qm_east_out.sv \
  "assign fifo_load = (consume && fifo_count_q != 2'd0) ||" \
  "assign fifo_load = (consume && fifo_count_q != 2'd0 && word_valid_q) ||" run_core.sh \
  "u_east_out.u_fifo_gate: 0 pulses, expected 1" "ungated copy" "FAIL: c352 alternate"

# Survivors of release 1.3's mutant check, at the delivered size. The
# counter faults are planted at the bit that shows latest in the sweep.
sizes=sweep plant mutant_18_down_two qm_depth.sv \
  "assign depth_down_two[i] = depth_q[i] ^ !(|depth_q[i-1:1]);" \
  "assign depth_down_two[i] = depth_q[i] ^ !(|(depth_q[i-1:1] | (i - 1)'(FIRST + e == 256 && i == 12)));" \
  run_depth_tree.sh "depth of circuit 256 is 8190, model 4094 after -2 from 4096" "FAIL: sweep352"
sizes=sweep plant mutant_29_up qm_depth.sv \
  "assign depth_up[i] = depth_q[i] ^ (&depth_q[i-1:0]);" \
  "assign depth_up[i] = (FIRST + e == 79 && i == 7) ? 1'b0 : depth_q[i] ^ (&depth_q[i-1:0]);" \
  run_depth_tree.sh "depth of circuit 79 is 0, model 128 after +1 from 127" "FAIL: sweep352"
sizes=sweep plant mutant_30_down_borrow qm_depth.sv \
  "assign depth_down[i] = depth_q[i] ^ !(|depth_q[i-1:0]);" \
  "assign depth_down[i] = depth_q[i] ^ !((FIRST + e == 13 && i == 12) || (|depth_q[i-1:0]));" \
  run_depth_tree.sh "depth of circuit 13 is 8191, model 4095 after -1 from 4096" "FAIL: sweep352"
sizes=sweep plant mutant_31_down_bit qm_depth.sv \
  "assign depth_down[i] = depth_q[i] ^ !(|depth_q[i-1:0]);" \
  "assign depth_down[i] = ((FIRST + e == 71 && i == 6) ? 1'b0 : depth_q[i]) ^ !(|depth_q[i-1:0]);" \
  run_depth_tree.sh "depth of circuit 71 is 4030, model 4094 after -1 from 4095" "FAIL: sweep352"

# One leaf's update inverted in the load of a level 2 stage, and a stage
# load stuck at 1, which changes only the gate's pulses
sizes=352 plant mutant_95_load_inverted qm_max_tree.sv \
  "load_q <= node_next[2 * NODE] || node_next[2 * NODE + 1];" \
  "load_q <= (l == 2 && j == 45) ? node_next[4 * NODE] || !node_next[4 * NODE + 1] || node_next[2 * NODE + 1] : node_next[2 * NODE] || node_next[2 * NODE + 1];" \
  run_depth_tree.sh "maximum is circuit 0 depth 0, model circuit 181 depth 1" "stage of level 2 node 45"
sizes=352 plant mutant_102_load_high qm_max_tree.sv \
  $'              load_q <= 1\'b0;\n            end else begin\n              load_q <= node_next[2 * NODE] || node_next[2 * NODE + 1];' \
  $'              load_q <= (l == 2 && j == 4);\n            end else begin\n              load_q <= (l == 2 && j == 4) || node_next[2 * NODE] || node_next[2 * NODE + 1];' \
  run_depth_tree.sh "level 2 node 4 (circuits from 16): 1 pulses, expected 0" "of kind gate"

if [ "$result" -eq 0 ]; then
  echo "PASS: every planted fault was caught"
else
  echo "FAIL: planted faults"
fi
exit "$result"
