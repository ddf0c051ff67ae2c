#!/usr/bin/env bash
# West port reset race on a netlist, four states in Poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-$root/build/unit_race}
rtl_dir=${RTL_DIR:-$root/rtl}
seeds=${SEEDS:-"1 2 3"}
result=0

mkdir -p "$build"

# Write the netlist with the race flop models
echo "race: netlist of qm_cell_in from $rtl_dir"
if ! RTL_DIR=$rtl_dir BUILD_DIR=$build yosys -c tests/unit/race_netlist.tcl > "$build/netlist.log" 2>&1; then
  grep -E 'ERROR' "$build/netlist.log" | head -n 10
  tail -n 10 "$build/netlist.log"
  echo "FAIL: race netlist not written (log $build/netlist.log)"
  exit 1
fi
grep -E '^race netlist:' "$build/netlist.log"

# List the sources
{
  echo "--timescale 1ns/1ps"
  echo "tests/unit/race_cells.sv"
  echo "$build/qm_cell_in_race.v"
  echo "tests/unit/tb_qm_cell_in_race.sv"
} > "$build/files.f"

# Simulate each seed and expect PASS
for seed in $seeds; do
  echo "race: poppy sim, seed $seed"
  poppy sim -f "$build/files.f" --top tb_qm_cell_in_race --seed "$seed" --threads 1 "+seed=$seed" \
    > "$build/seed$seed.log" 2>&1
  status=$?
  grep -E '^(run|figure|ERROR|PASS|FAIL)' "$build/seed$seed.log" | head -n 40
  if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/seed$seed.log" || grep -q '^FAIL' "$build/seed$seed.log"; then
    [ "$status" -ne 0 ] && tail -n 10 "$build/seed$seed.log"
    echo "FAIL: seed $seed, exit $status (log $build/seed$seed.log)"
    result=1
  fi
done

if [ "$result" -eq 0 ]; then
  echo "PASS: west port reset race"
else
  echo "FAIL: west port reset race"
fi
exit "$result"
