#!/bin/bash
# Planted faults for the SDC view check
#
# Each case writes a copy of one SDC view that counts from a wrong clock
# arrival, times the flat block with it, and runs the view check on it,
# which must fail with the expected fault. Arguments: NAME DELAYS HEADER
# EXPECT, where DELAYS and HEADER are the ns added to clk_core's arrival in
# the budgets and in the header, and EXPECT the fault to be reported.
# The environment names the view, the project's flat table, the netlist,
# the corner's libraries and SPEF, and the folder to work in.
set -euo pipefail
name=$1 delays=$2 header=$3 expect=$4
dir=$PLANTED/$name
rm -rf "$dir"
mkdir -p "$dir/views" "$dir/check"
view=$dir/views/${TOP}_${MODE}_${CORNER}.sdc
python3 chip/plant_view.py --sdc "$VIEW_SDC" --out "$view" --clock clk_core --delays "$delays" --header "$header"
cp "$PROJECT_TABLE" "$PROJECT_TABLE.clocks" "$dir/check/"
CONSTRAINTS=$view REPORT=$dir/check/view_${MODE}_${CORNER}.tsv $STATIC_TIMER chip/flat.tcl > "$dir/flat.log" 2>&1
if python3 chip/compare.py views --dir "$dir/check" --views "$dir/views" --top "$TOP" --modes "$MODE" \
     --corners "$CORNER" > "$dir/compare.log" 2>&1; then
  echo "planted_views: FAIL the view check passed the planted view $name"
  exit 1
fi
if ! grep -q -- "$expect" "$dir/compare.log"; then
  cat "$dir/compare.log"
  echo "planted_views: FAIL the view check failed on $name without reporting '$expect'"
  exit 1
fi
echo "planted_views: $name: the view check fails as expected:"
grep 'compare: FAIL' "$dir/compare.log" | head -4
