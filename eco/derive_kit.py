#!/usr/bin/env python3
# Late kit update

import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULES = ["max", "nom", "min"]
CAP_SCALE = 1.12
SCALED_LAYERS = ["met1", "met2", "met3", "met4"]

# Extraction rules number li1 as Metal 1, so met1 to met4 are Metal 2 to 5
RULES_METALS = {2, 3, 4, 5}

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
COMPLEX_FAMILY = re.compile(r'^sky130_fd_sc_hd__([ao][0-9b]+(?:oi|ai))_(\d+)$')
XOR3 = re.compile(r'^sky130_fd_sc_hd__x(?:n)?or3_\d+$')


def read_cells(lines):
    """Return each cell's name, first line, input pins and tri-state flag."""
    cells = []
    depth = 0
    cell = None
    pin = None
    for number, line in enumerate(lines):
        if cell is None:
            match = CELL_START.match(line)
            if match:
                cell = {"name": match.group(1), "line": number, "inputs": [], "three_state": False}
                cell_depth = depth
        elif pin is None:
            match = PIN_START.match(line)
            if match:
                pin = match.group(1)
                pin_depth = depth
        else:
            match = DIRECTION.match(line)
            if match and match.group(1) == "input":
                cell["inputs"].append(pin)
            if re.match(r'^\s*three_state\s*:', line):
                cell["three_state"] = True
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cells.append(cell)
            cell = None
    return cells


def banned_cells(cells):
    """Pick the cells that the update bans, each with its reason."""
    banned = {}
    smallest = {}
    for cell in cells:
        name = cell["name"]
        if XOR3.match(name):
            banned[name] = "three-input XOR or XNOR"
        if cell["three_state"]:
            banned[name] = "tri-state output"
        match = COMPLEX_FAMILY.match(name)
        if match and len(cell["inputs"]) >= 4:
            family, drive = match.group(1), int(match.group(2))
            if family not in smallest or drive < smallest[family][0]:
                smallest[family] = (drive, name, len(cell["inputs"]))
    for family, (drive, name, inputs) in smallest.items():
        banned[name] = f"smallest drive of {family}, {inputs} inputs"
    return banned


def write_liberty(source, target, banned):
    with open(source) as handle:
        lines = handle.readlines()
    cells = read_cells(lines)
    marked = 0
    output = []
    starts = {cell["line"] for cell in cells if cell["name"] in banned}
    for number, line in enumerate(lines):
        output.append(line)
        if number in starts:
            indent = re.match(r'^(\s*)', line).group(1)
            output.append(f"{indent}    dont_use : true;\n")
            marked += 1
    with open(target, "w") as handle:
        handle.writelines(output)
    return marked


def scale_rules(source, target):
    """Scale the coupling and fringe columns of met1 to met4, not resistance."""
    scaled = 0
    metal = None
    resistance_only = False
    output = []
    with open(source) as handle:
        for line in handle:
            header = re.match(r'^Metal\s+(\d+)\s+(\w+)', line)
            if header:
                metal = int(header.group(1))
                resistance_only = header.group(2) == "RESOVER"
            fields = line.split()
            if (metal in RULES_METALS and not resistance_only and len(fields) == 4
                    and all(re.match(r'^[-+0-9.eE]+$', field) for field in fields)):
                coupling = float(fields[1]) * CAP_SCALE
                fringe = float(fields[2]) * CAP_SCALE
                line = f"{fields[0]} {coupling:g} {fringe:g} {fields[3]}\n"
                scaled += 1
            output.append(line)
    with open(target, "w") as handle:
        handle.writelines(output)
    return scaled


def scale_layer_rc(source, target):
    scaled = 0
    output = []
    with open(source) as handle:
        for line in handle:
            match = re.match(r'^(\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(.*)$', line)
            if match and match.group(2) in SCALED_LAYERS:
                capacitance = float(match.group(3)) * CAP_SCALE
                line = f"{match.group(1)}{capacitance:.6e}{match.group(4)}\n"
                scaled += 1
            output.append(line)
    if scaled != len(SCALED_LAYERS):
        sys.exit(f"derive_kit: found {scaled} of {len(SCALED_LAYERS)} layers in {source}")
    with open(target, "w") as handle:
        handle.writelines(output)
    return scaled


def main():
    parser = argparse.ArgumentParser(description="Derive the late kit update from the installed kit.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "sky130hd"))
    parser.add_argument("--out", default="build/eco/kit")
    args = parser.parse_args()

    lib_dir = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    rules_dir = os.path.join(args.pdk_root, "sky130A", "libs.tech", "openlane")
    os.makedirs(args.out, exist_ok=True)

    # Find the banned cells in every corner
    banned = {}
    libraries = {}
    for corner in CORNERS:
        source = os.path.join(lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
        with open(source) as handle:
            cells = read_cells(handle.readlines())
        found = banned_cells(cells)
        print(f"derive_kit: {corner}: {len(cells)} cells, {len(found)} banned")
        banned.update(found)
        libraries[corner] = source
    if not banned:
        sys.exit("derive_kit: no banned cell found, so the kit is not the one expected")

    # Write the banned list
    with open(os.path.join(args.out, "banned.txt"), "w") as handle:
        for name in sorted(banned):
            handle.write(f"{name}\n")
    for name in sorted(banned):
        print(f"derive_kit: ban {name} ({banned[name]})")

    # Mark the banned cells in each corner's copy
    for corner, source in libraries.items():
        target = os.path.join(args.out, os.path.basename(source))
        marked = write_liberty(source, target, banned)
        print(f"derive_kit: {target}: {marked} cells marked dont_use")

    # Raise wire capacitance in the extraction rules
    for rules in RULES:
        name = f"rules.openrcx.sky130A.{rules}.calibre"
        scaled = scale_rules(os.path.join(rules_dir, name), os.path.join(args.out, name))
        print(f"derive_kit: {name}: {scaled} capacitance rows on met1 to met4 scaled by {CAP_SCALE}")

    # Raise wire capacitance for estimation
    target = os.path.join(args.out, "set_rc.tcl")
    scale_layer_rc(os.path.join(args.platform, "setRC.tcl"), target)
    print(f"derive_kit: {target}: met1 to met4 capacitance scaled by {CAP_SCALE}")


if __name__ == "__main__":
    main()
