#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow and sign-off."""

import argparse
import bisect
import re
import sys

# Kit cells whose delay change sets the SRAM's corner scale
REFERENCE_CELLS = [
    "sky130_fd_sc_hd__dfxtp_1",
    "sky130_fd_sc_hd__buf_2",
    "sky130_fd_sc_hd__nand2_1",
    "sky130_fd_sc_hd__inv_2",
]

# Table groups that scale with the corner
SCALED_GROUPS = {
    "cell_rise", "cell_fall", "rise_transition", "fall_transition",
    "rise_constraint", "fall_constraint",
}


def fail(message):
    sys.exit(f"sram_views: {message}")


def strip_slew_limit(text):
    # Drop the 0.04 ns pin limit on the address and mask buses. No cell
    # drives that fast, and the limit stops repair at the slow corner. The
    # SDC sets the limit that these pins are held to instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    text, count = pattern.subn("", text)
    if count == 0:
        fail("no 0.04 ns max_transition found in the Liberty view")
    print(f"sram_views: removed {count} pin slew limits")
    return text


def parse_numbers(body, where):
    numbers = []
    for row in re.findall(r'"([^"]*)"', body):
        for field in row.split(","):
            field = field.strip()
            try:
                numbers.append(float(field))
            except ValueError:
                fail(f"cannot read '{field}' in {where}")
    if not numbers:
        fail(f"no values in {where}")
    return numbers


def first_delay_table(text, cell):
    # Find the cell's first delay table with its indices
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        fail(f"{cell} not found in the kit's Liberty")
    pattern = re.compile(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);'
                         r'\s*index_2\("([^"]*)"\);\s*values\((.*?)\);', re.S)
    match = pattern.search(text, start)
    if not match:
        fail(f"no delay table for {cell}")
    slews = parse_numbers(f'"{match.group(1)}"', cell)
    loads = parse_numbers(f'"{match.group(2)}"', cell)
    rows = [parse_numbers(f'"{row}"', cell) for row in re.findall(r'"([^"]*)"', match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        fail(f"delay table of {cell} does not match its indices")
    return slews, loads, rows


def interpolate(table, slew, load):
    slews, loads, rows = table

    def segment(index, value):
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return position, (value - index[position]) / (index[position + 1] - index[position])

    row, row_part = segment(slews, slew)
    column, column_part = segment(loads, load)
    low = rows[row][column] * (1 - column_part) + rows[row][column + 1] * column_part
    high = rows[row + 1][column] * (1 - column_part) + rows[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


def corner_scale(typical_lib, corner_lib, pick):
    # Measure each reference cell's delay ratio two ways and keep the extreme
    # The corners' tables have different indices, so the middle entries
    # compare different slews and loads. Both that ratio and the ratio at the
    # typical table's middle slew and load count.
    typical_text = open(typical_lib).read()
    corner_text = open(corner_lib).read()
    ratios = []
    for cell in REFERENCE_CELLS:
        typical = first_delay_table(typical_text, cell)
        corner = first_delay_table(corner_text, cell)
        middle = len(typical[2]) // 2, len(typical[2][0]) // 2
        typical_delay = typical[2][middle[0]][middle[1]]
        corner_middle = corner[2][len(corner[2]) // 2][len(corner[2][0]) // 2]
        corner_same = interpolate(corner, typical[0][middle[0]], typical[1][middle[1]])
        ratios += [corner_middle / typical_delay, corner_same / typical_delay]
        print(f"sram_views: {cell} delay ratio {ratios[-2]:.3f} at the middle entry, "
              f"{ratios[-1]:.3f} at the typical slew and load")
    scale = max(ratios) if pick == "max" else min(ratios)
    print(f"sram_views: scale {scale:.3f} ({pick} of {len(ratios)} ratios)")
    return scale


def corner_conditions(corner):
    # Read temperature and voltage from a name such as ss_100C_1v60
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        fail(f"cannot read corner name {corner}")
    temperature = -int(match.group(2)) if match.group(1) else int(match.group(2))
    voltage = float(f"{match.group(3)}.{match.group(4)}")
    return temperature, voltage


def scale_tables(text, scale):
    # Walk the groups, scaling the values of delay, slew and constraint tables
    out = []
    stack = []
    counts = {}
    timing_type = None
    position = 0
    token = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{|\}|values\s*\((.*?)\)\s*;|timing_type\s*:\s*"?(\w+)"?', re.S)
    for match in token.finditer(text):
        out.append(text[position:match.start()])
        position = match.end()
        whole = match.group(0)
        if match.group(1):
            stack.append(match.group(1))
            if match.group(1) == "timing":
                timing_type = "combinational"
            out.append(whole)
        elif whole == "}":
            if not stack:
                fail("unbalanced braces in the Liberty view")
            stack.pop()
            out.append(whole)
        elif match.group(4):
            timing_type = match.group(4)
            out.append(whole)
        else:
            group = stack[-1] if stack else ""
            if group not in SCALED_GROUPS:
                out.append(whole)
                continue
            where = f"{group} of a {timing_type} arc"
            numbers = parse_numbers(match.group(3), where)
            rows = re.findall(r'"([^"]*)"', match.group(3))
            scaled_rows = []
            for row in rows:
                values = parse_numbers(f'"{row}"', where)
                scaled_rows.append('"' + ", ".join(f"{value * scale:.4f}" for value in values) + '"')
            out.append("values(" + ", \\\n                   ".join(scaled_rows) + ");")
            key = f"{group} ({timing_type})"
            counts[key] = counts.get(key, 0) + len(numbers)
    out.append(text[position:])
    if stack:
        fail("unbalanced braces in the Liberty view")
    if not counts:
        fail("no delay, slew or constraint table found")
    for key in sorted(counts):
        print(f"sram_views: scaled {counts[key]} values of {key}")
    return "".join(out)


def derive_corner(text, corner, scale):
    temperature, voltage = corner_conditions(corner)
    text = scale_tables(text, scale)

    # Rename the library and state the corner's conditions
    text, count = re.subn(r"library\s*\(\s*(\w+?)_TT_1p8V_25C_lib\s*\)", rf"library (\1_{corner}_lib)", text, count=1)
    if count != 1:
        fail("library name not found")
    replacements = [
        (r"(operating_conditions\s*\(\s*OC\s*\)\s*\{\s*process\s*:\s*)[\d.]+", rf"\g<1>1.0"),
        (r"(operating_conditions\s*\(\s*OC\s*\)\s*\{[^}]*voltage\s*:\s*)[\d.]+", rf"\g<1>{voltage}"),
        (r"(operating_conditions\s*\(\s*OC\s*\)\s*\{[^}]*temperature\s*:\s*)-?[\d.]+", rf"\g<1>{temperature}"),
        (r"(nom_voltage\s*:\s*)[\d.]+", rf"\g<1>{voltage}"),
        (r"(nom_temperature\s*:\s*)-?[\d.]+", rf"\g<1>{temperature}"),
        (r"(voltage_map\s*\(\s*VCCD1\s*,\s*)[\d.]+", rf"\g<1>{voltage}"),
    ]
    for pattern, replacement in replacements:
        text, count = re.subn(pattern, replacement, text, count=1)
        if count != 1:
            fail(f"pattern not found: {pattern}")
    header = (f"/* Derived from the kit's typical SRAM view for {corner}: delay, slew and\n"
              f"   constraint tables scaled by {scale:.4f}, by flow/sram_views.py. */\n")
    return header + text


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
        fail("no input pin found in the LEF view")
    print(f"sram_views: added ANTENNAGATEAREA {area} to {added} input pins")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs=2, metavar=("KIT", "COPY"))
    parser.add_argument("--corner", help="corner name of the derived view, such as ss_100C_1v60")
    parser.add_argument("--kit-typical", help="the kit's typical cell Liberty")
    parser.add_argument("--kit-corner", help="the kit's cell Liberty at the corner")
    parser.add_argument("--pick", choices=["max", "min"], help="largest ratio for slow, smallest for fast")
    parser.add_argument("--lef", nargs=2, metavar=("KIT", "COPY"))
    parser.add_argument("--gate-area", default="0.06")
    args = parser.parse_args()

    if args.lib:
        with open(args.lib[0]) as source:
            text = strip_slew_limit(source.read())
        if args.corner:
            if not (args.kit_typical and args.kit_corner and args.pick):
                fail("--corner needs --kit-typical, --kit-corner and --pick")
            print(f"sram_views: deriving {args.corner} from {args.lib[0]}")
            scale = corner_scale(args.kit_typical, args.kit_corner, args.pick)
            text = derive_corner(text, args.corner, scale)
        with open(args.lib[1], "w") as copy:
            copy.write(text)
    if args.lef:
        with open(args.lef[0]) as source:
            text = add_gate_area(source.read(), args.gate_area)
        with open(args.lef[1], "w") as copy:
            copy.write(text)


if __name__ == "__main__":
    main()
