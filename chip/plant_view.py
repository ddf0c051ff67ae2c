#!/usr/bin/env python3
# Planted fault for the SDC view check
#
# Writes a copy of an SDC view whose budgets count from a clock arrival
# later by a given amount, so that the view check can be seen to fail on
# it. The header's mean arrival moves by its own amount, so that the copy
# can be wrong in its numbers, in its header or in both.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write an SDC view with a wrong clock arrival")
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--clock", required=True)
parser.add_argument("--delays", type=float, required=True, help="ns added to the arrival in the budgets")
parser.add_argument("--header", type=float, required=True, help="ns added to the arrival in the header")
arguments = parser.parse_args()

with open(arguments.sdc) as sdc:
    lines = sdc.read().split("\n")

budgets = 0
notes = 0
budget = re.compile(r"^(\s*set_(input|output)_delay -clock (\S+) -(?:max|min) )([-0-9.]+)( .*)$")
note = re.compile(r"^# (\S+): mean register arrival ([-0-9.]+) ns, early ([-0-9.]+) ns, late ([-0-9.]+) ns(, .*)$")
for index, line in enumerate(lines):
    match = budget.match(line)
    if match and match.group(3) == arguments.clock:
        sign = 1 if match.group(2) == "input" else -1
        lines[index] = f"{match.group(1)}{float(match.group(4)) + sign * arguments.delays:.4f}{match.group(5)}"
        budgets += 1
        continue
    match = note.match(line)
    if match and match.group(1) == arguments.clock:
        moved = [float(value) + arguments.header for value in match.group(2, 3, 4)]
        lines[index] = (f"# {arguments.clock}: mean register arrival {moved[0]:.4f} ns, early {moved[1]:.4f} ns, "
                        f"late {moved[2]:.4f} ns{match.group(5)}")
        notes += 1
if budgets == 0 or notes != 1:
    sys.exit(f"plant_view: {arguments.sdc} has {budgets} budgets and {notes} header lines of {arguments.clock}")
with open(arguments.out, "w") as out:
    out.write("\n".join(lines))
print(f"plant_view: {arguments.out}: {budgets} budgets of {arguments.clock} moved by {arguments.delays * 1000:.1f} ps, "
      f"header by {arguments.header * 1000:.1f} ps")
