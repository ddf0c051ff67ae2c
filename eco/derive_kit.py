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
RULES_METALS = {2: "met1", 3: "met2", 4: "met3", 5: "met4"}

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
COMPLEX_FAMILY = re.compile(r'^sky130_fd_sc_hd__([ao][0-9b]+(?:oi|ai))_(\d+)$')
XOR3 = re.compile(r'^sky130_fd_sc_hd__xor3_\d+$')
XNOR3 = re.compile(r'^sky130_fd_sc_hd__xnor3_\d+$')

# Each rule of the update must match at least one cell at every corner
RULE_XOR3 = "three-input XOR"
RULE_XNOR3 = "three-input XNOR"
RULE_TRISTATE = "tri-state driver"
RULE_COMPLEX = "smallest drive of an AOI or OAI with four or more inputs"
UPDATE_RULES = [RULE_XOR3, RULE_XNOR3, RULE_TRISTATE, RULE_COMPLEX]

# Kinds in the list that the ECO reads, which picks the replacement by kind
RULE_KINDS = {RULE_XOR3: "xor3", RULE_XNOR3: "xnor3", RULE_TRISTATE: "tristate", RULE_COMPLEX: "drive"}


def fail(message):
    sys.exit(f"derive_kit: FAIL: {message}")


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
    """Pick the cells that the update bans, each with its rule and reason."""
    banned = {}
    smallest = {}
    for cell in cells:
        name = cell["name"]
        if XOR3.match(name):
            banned[name] = (RULE_XOR3, "three-input XOR")
        if XNOR3.match(name):
            banned[name] = (RULE_XNOR3, "three-input XNOR")
        if cell["three_state"]:
            banned[name] = (RULE_TRISTATE, "tri-state output")
        match = COMPLEX_FAMILY.match(name)
        if match and len(cell["inputs"]) >= 4:
            family, drive = match.group(1), int(match.group(2))
            if family not in smallest or drive < smallest[family][0]:
                smallest[family] = (drive, name, len(cell["inputs"]))
    for family, (drive, name, inputs) in smallest.items():
        banned[name] = (RULE_COMPLEX, f"smallest drive of {family}, {inputs} inputs")
    return banned


def write_liberty(source, target, banned):
    with open(source) as handle:
        lines = handle.readlines()
    cells = read_cells(lines)
    starts = {cell["line"]: cell["name"] for cell in cells if cell["name"] in banned}
    output = []
    for number, line in enumerate(lines):
        output.append(line)
        if number in starts:
            indent = re.match(r'^(\s*)', line).group(1)
            output.append(f"{indent}    dont_use : true;\n")
    with open(target, "w") as handle:
        handle.writelines(output)
    return set(starts.values())


def scale_rules(source, target):
    """Scale the coupling and fringe columns of met1 to met4, not resistance."""
    scaled = {metal: 0 for metal in RULES_METALS}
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
                scaled[metal] += 1
            output.append(line)
    with open(target, "w") as handle:
        handle.writelines(output)
    return scaled


def scale_layer_rc(source, target):
    changes = {}
    output = []
    with open(source) as handle:
        for line in handle:
            match = re.match(r'^(\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(.*)$', line)
            if match and match.group(2) in SCALED_LAYERS:
                before = float(match.group(3))
                after = before * CAP_SCALE
                line = f"{match.group(1)}{after:.6e}{match.group(4)}\n"
                changes[match.group(2)] = (before, after)
            output.append(line)
    with open(target, "w") as handle:
        handle.writelines(output)
    return changes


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

    # Find the banned cells at every corner
    banned = {}
    libraries = {}
    for corner in CORNERS:
        source = os.path.join(lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        with open(source) as handle:
            cells = read_cells(handle.readlines())
        found = banned_cells(cells)
        print(f"derive_kit: {corner}: {len(cells)} cells, {len(found)} banned")
        for rule in UPDATE_RULES:
            matched = sorted(name for name, (cell_rule, _) in found.items() if cell_rule == rule)
            if not matched:
                fail(f"the rule '{rule}' matches no cell of {source}")
            print(f"derive_kit: {corner}: {rule}: {len(matched)} cells")
        banned.update(found)
        libraries[corner] = source

    # Write the banned list
    with open(os.path.join(args.out, "banned.txt"), "w") as handle:
        for name in sorted(banned):
            handle.write(f"{name}\n")
    with open(os.path.join(args.out, "banned_kinds.txt"), "w") as handle:
        for name in sorted(banned):
            handle.write(f"{name} {RULE_KINDS[banned[name][0]]}\n")
    for name in sorted(banned):
        print(f"derive_kit: ban {name} ({banned[name][1]})")

    # Mark the banned cells in each corner's copy
    for corner, source in libraries.items():
        target = os.path.join(args.out, os.path.basename(source))
        marked = write_liberty(source, target, banned)
        missing = sorted(set(banned) - marked)
        if missing:
            fail(f"{source} lacks {len(missing)} banned cells: {' '.join(missing)}")
        print(f"derive_kit: {target}: {len(marked)} cells marked dont_use")

    # Raise wire capacitance in the extraction rules
    for rules in RULES:
        name = f"rules.openrcx.sky130A.{rules}.calibre"
        source = os.path.join(rules_dir, name)
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        scaled = scale_rules(source, os.path.join(args.out, name))
        for metal, rows in scaled.items():
            if rows == 0:
                fail(f"{name} has no capacitance row for {RULES_METALS[metal]}")
        counts = ", ".join(f"{RULES_METALS[metal]} {rows}" for metal, rows in scaled.items())
        print(f"derive_kit: {name}: capacitance rows scaled by {CAP_SCALE}: {counts}")

    # Raise wire capacitance for estimation
    source = os.path.join(args.platform, "setRC.tcl")
    target = os.path.join(args.out, "set_rc.tcl")
    changes = scale_layer_rc(source, target)
    for layer in SCALED_LAYERS:
        if layer not in changes:
            fail(f"{source} sets no capacitance for {layer}")
        before, after = changes[layer]
        print(f"derive_kit: set_rc.tcl: {layer} capacitance {before:.4e} to {after:.4e} pF/um")


if __name__ == "__main__":
    main()
