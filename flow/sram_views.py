#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow."""

import argparse
import re
import sys


def strip_slew_limit(text):
    # Drop the 0.04 ns pin limit on the address and mask buses. No cell
    # drives that fast, and the limit stops repair at the slow corner. The
    # SDC sets the limit that these pins are held to instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    text, count = pattern.subn("", text)
    if count == 0:
        sys.exit("sram_views: no 0.04 ns max_transition found in the Liberty view")
    print(f"sram_views: removed {count} pin slew limits")
    return text


def add_gate_area(text, area):
    # Give every input pin a gate area, so that antenna repair protects the
    # nets into the macro. The kit's LEF states none.
    out = []
    pin = None
    added = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {area} ;\n")
            added += 1
        if pin and re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
            pin = None
    if added == 0:
        sys.exit("sram_views: no input pin found in the LEF view")
    print(f"sram_views: added ANTENNAGATEAREA {area} to {added} input pins")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs=2, metavar=("KIT", "COPY"))
    parser.add_argument("--lef", nargs=2, metavar=("KIT", "COPY"))
    parser.add_argument("--gate-area", default="0.06")
    args = parser.parse_args()

    if args.lib:
        with open(args.lib[0]) as source:
            text = strip_slew_limit(source.read())
        with open(args.lib[1], "w") as copy:
            copy.write(text)
    if args.lef:
        with open(args.lef[0]) as source:
            text = add_gate_area(source.read(), args.gate_area)
        with open(args.lef[1], "w") as copy:
            copy.write(text)


if __name__ == "__main__":
    main()
