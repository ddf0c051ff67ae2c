#!/usr/bin/env python3
# Power by unit and class

import argparse
import collections
import json
import os
import re
import sys
import tomllib


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def read_power_table(path):
    table = {}
    with open(need(path)) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            if fields[0] in table:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            table[fields[0]] = (fields[1], *values)
    if not table:
        raise Failure(f"{path}: no instance")
    return table


def read_groups(path):
    groups = collections.defaultdict(set)
    clocks = {}
    finished = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "GROUP" and len(fields) == 3:
                groups[fields[1]].add(fields[2])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                clocks[fields[1]] = float(fields[2])
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not finished or not groups["clock"] or not groups["sequential"] or not clocks:
        raise Failure(f"{path}: incomplete, without its clock or sequential groups or clocks")
    return groups, clocks


# Liberty pins: direction and capacitance
def read_liberty_pins(path):
    pins = collections.defaultdict(dict)
    cell = None
    pin = None
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_line = re.compile(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)')
    value_line = re.compile(r'^\s*(direction|capacitance)\s*:\s*"?([^";\s]+)"?\s*;')
    with open(need(path)) as lines:
        for line in lines:
            match = cell_line.match(line)
            if match:
                cell = match.group(1)
                pins[cell]
                pin = None
                continue
            match = pin_line.match(line)
            if match and cell:
                kind, name = match.groups()
                if kind == "pg_pin":
                    pin = None
                    continue
                name = name.split("[")[0]
                pin = pins[cell].setdefault(name, {})
                continue
            match = value_line.match(line)
            if match and pin is not None and match.group(1) not in pin:
                pin[match.group(1)] = match.group(2)
    if not pins:
        raise Failure(f"{path}: no cell read")
    return pins


# Flat netlist connections
def read_netlist(path):
    text = open(need(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    net_name = re.compile(r"\\\S+|[^\s,{}]+")
    body = text.split("module", 1)[1]
    for part in body.split(";")[1:]:
        part = part.strip()
        if not part or part.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        match = statement.match(part)
        if not match:
            raise Failure(f"{path}: unparsed statement {part[:120]!r}")
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, nets in connection.findall(pins):
            connections[pin] = [net.lstrip("\\") for net in net_name.findall(nets)]
        instances[name] = (cell, connections)
    if not instances:
        raise Failure(f"{path}: no instance read")
    return instances


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith("set "):
                continue
            match = entry.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:120]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity read")
    return activity


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def stem_of(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


def mw(watts):
    return watts * 1e3


def write_table(path, header, rows):
    with open(path, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def print_table(title, header, rows):
    widths = [max(len(str(header[index])), *(len(f"{row[index]:.3f}" if isinstance(row[index], float) else str(row[index])) for row in rows)) for index in range(len(header))]
    print(f"\n{title}")
    print("  ".join(str(cell).rjust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join((f"{cell:.3f}" if isinstance(cell, float) else str(cell)).rjust(width) for cell, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the sign-off's tables and figures
    power_dir = os.path.join(args.signoff, "power")
    signoff_table = read_power_table(os.path.join(power_dir, "instances.tsv"))
    groups, clock_periods = read_groups(os.path.join(power_dir, "clocks.log"))
    report = json.load(open(need(os.path.join(args.signoff, "report.json"))))
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            raise Failure(f"report.json has no figure {key}")
    say(f"sign-off {report.get('name')} verdict {report.get('verdict')}, power_mw {figures['power_mw']:.2f}")
    limits = tomllib.load(open(need(args.limits), "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise Failure(f"{args.limits}: no [power] macro_mw")

    # Read the two sessions
    workload = read_power_table(os.path.join(args.sessions, "workload.tsv"))
    clock_only = read_power_table(os.path.join(args.sessions, "clock.tsv"))
    if set(workload) != set(clock_only):
        raise Failure("the workload and clock sessions hold different instances")
    extra = set(workload) - set(signoff_table)
    if extra:
        raise Failure(f"{len(extra)} session instances are not in the sign-off's table, {sorted(extra)[:3]}")

    # Check that the workload session reproduces the sign-off's table
    # Cells without signal pins (fill, decap, tap) are in the layout and not
    # in the netlist, so they are compared as a set of their own.
    cell_pins = read_liberty_pins(args.cell_lib)
    sram_pins = read_liberty_pins(need(os.path.join(power_dir, "macro0.lib")))
    cell_pins.update(sram_pins)
    physical = set(signoff_table) - set(workload)
    for name in physical:
        cell = signoff_table[name][0]
        if cell not in cell_pins:
            if signoff_table[name][4] != 0.0:
                raise Failure(f"{name} ({cell}) has no Liberty cell and yet power in the sign-off's table")
        elif any(pin.get("direction") in ("input", "output") for pin in cell_pins[cell].values()):
            raise Failure(f"{name} ({cell}) has signal pins and is missing from the session")
    physical_w = sum(signoff_table[name][4] for name in physical)
    say(f"{len(physical)} cells without signal pins are not in the netlist, {mw(physical_w):.4f} mW in the sign-off's table")
    labels = ("internal", "switching", "leakage", "total")
    for index, label in enumerate(labels, 1):
        expected = sum(row[index] for row in signoff_table.values())
        got = sum(row[index] for row in workload.values()) + sum(signoff_table[name][index] for name in physical)
        off = abs(got - expected) / expected
        say(f"workload session {label} {mw(got):.4f} mW, sign-off table {mw(expected):.4f} mW, off by {100 * off:.4f}%")
        if off > args.tolerance:
            raise Failure(f"the workload session's {label} power is {100 * off:.3f}% off the sign-off's table")
    worst = max(workload, key=lambda name: abs(workload[name][4] - signoff_table[name][4]))
    worst_off = abs(workload[worst][4] - signoff_table[worst][4])
    say(f"largest difference of one instance {worst_off * 1e9:.3f} nW ({worst})")
    table_mw = mw(sum(row[4] for row in signoff_table.values()))

    # Classes
    srams = {name for name, row in signoff_table.items() if row[0] in sram_pins}
    clock_cells = groups["clock"]
    registers = groups["sequential"] - srams
    for name in clock_cells | registers:
        if name not in workload:
            raise Failure(f"{name} of the sign-off's groups is not in the session")
    if clock_cells & registers:
        raise Failure("an instance is in both the clock and the sequential groups")

    def clock_kind(cell):
        if "dlclkp" in cell:
            return "clock gates"
        if "dlybuf" in cell or "dlygate" in cell:
            return "delay cells"
        return "buffers and inverters"

    def clock_pin_w(name):
        return clock_only[name][1] + clock_only[name][2]

    parts = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    register_clock = {}
    for name, row in workload.items():
        unit = unit_of(name)
        if name in clock_cells:
            cls = "clock tree"
            parts["clock tree: " + clock_kind(row[0])] += row[4]
            unit = unit or "clock tree (unnamed)"
            by_unit[unit][cls] += row[4]
        elif name in srams:
            parts["SRAM, Liberty"] += row[4]
            by_unit[unit]["SRAM"] += row[4]
        elif name in registers:
            register_clock[name] = clock_pin_w(name)
            parts["register clock pins"] += register_clock[name]
            parts["register data and leakage"] += row[4] - register_clock[name]
            by_unit[unit]["register clock pins"] += register_clock[name]
            by_unit[unit]["register data"] += row[4] - register_clock[name]
        else:
            parts["combinational"] += row[4]
            by_unit[unit or "unnamed logic and repair cells"]["combinational"] += row[4]
    parts["combinational"] += physical_w
    by_unit["unnamed logic and repair cells"]["combinational"] += physical_w

    # Check the clock session
    stray = {"register output switching": sum(clock_only[name][2] for name in registers),
             "combinational dynamic": sum(clock_only[name][1] + clock_only[name][2] for name in workload
                                          if name not in clock_cells | registers | srams),
             "clock tree change": sum(clock_only[name][4] - workload[name][4] for name in clock_cells),
             "SRAM internal change": sum(clock_only[name][1] - workload[name][1] for name in srams),
             "SRAM output switching": sum(clock_only[name][2] for name in srams)}
    for label, value in stray.items():
        say(f"clock session {label} {mw(value):+.4f} mW")
    if any(abs(stray[key]) > 1e-9 for key in ("register output switching", "SRAM output switching", "SRAM internal change")):
        raise Failure("the clock session left data toggling at register or SRAM outputs, or changed the SRAMs' clock power")
    if parts["register clock pins"] <= 0:
        raise Failure("the clock session gives no register clock power")

    # Compare with the sign-off's figures
    sram_count = collections.Counter(signoff_table[name][0] for name in srams)
    added_w = sum(macro_mw.get(cell, 0.0) * count for cell, count in sram_count.items()) / 1e3
    sums = {"clock_power_mw": sum(value for key, value in parts.items() if key.startswith("clock tree")),
            "sequential_power_mw": parts["register clock pins"] + parts["register data and leakage"],
            "combinational_power_mw": parts["combinational"],
            "macro_power_mw": parts["SRAM, Liberty"] + added_w}
    sums["power_mw"] = sum(sums.values())
    for key, value in sums.items():
        off = abs(mw(value) - figures[key]) / figures[key]
        say(f"{key}: classes {mw(value):.3f}, sign-off {figures[key]:.3f}, off by {100 * off:.4f}%")
        if off > args.tolerance:
            raise Failure(f"the classes do not add up to the sign-off's {key}")
    parts["SRAM, added by the sign-off's macro_mw"] = added_w

    rows = []
    order = ["clock tree: buffers and inverters", "clock tree: clock gates", "clock tree: delay cells",
             "register clock pins", "register data and leakage", "combinational",
             "SRAM, Liberty", "SRAM, added by the sign-off's macro_mw"]
    for key in order:
        rows.append((key, mw(parts[key]), 100 * mw(parts[key]) / figures["power_mw"]))
    rows.append(("total", mw(sum(parts.values())), 100 * mw(sum(parts.values())) / figures["power_mw"]))
    write_table(os.path.join(args.out, "classes.tsv"), ("class", "mw", "percent"), rows)
    print_table("Power by class (mW, % of power_mw)", ("class", "mW", "%"), rows)

    # Attribute unnamed logic by the units in its fan-out
    netlist = read_netlist(os.path.join(args.signoff, "layout", "final.v"))
    missing = set(workload) - set(netlist)
    if missing:
        raise Failure(f"{len(missing)} instances of the session are not in the netlist, {sorted(missing)[:3]}")
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in netlist.items():
        if cell not in cell_pins:
            raise Failure(f"{name}: cell {cell} is in no Liberty file")
        for pin, nets in connections.items():
            direction = cell_pins[cell].get(pin, {}).get("direction")
            if direction is None:
                raise Failure(f"{name}: pin {pin} of {cell} has no direction in Liberty")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    fanout_units = {}

    def reached(name):
        if name in fanout_units:
            return fanout_units[name]
        fanout_units[name] = frozenset()
        found = set()
        cell, connections = netlist[name]
        for pin, nets in connections.items():
            if cell_pins[cell][pin].get("direction") != "output":
                continue
            for net in nets:
                if not loads[net]:
                    found.add("ports")
                for load, _ in loads[net]:
                    if load in clock_cells:
                        continue
                    found |= {unit_of(load)} if unit_of(load) else reached(load)
        fanout_units[name] = frozenset(found)
        return fanout_units[name]

    sys.setrecursionlimit(200000)
    spread = collections.defaultdict(float)
    for name, row in workload.items():
        if unit_of(name) or name in clock_cells:
            continue
        units = reached(name)
        key = next(iter(units)) if len(units) == 1 else ("shared by several units" if units else "no load")
        spread[key] += row[4]

    units = sorted(unit for unit in by_unit if unit.startswith("u_"))
    units += ["clock tree (unnamed)", "unnamed logic and repair cells"]
    columns = ("clock tree", "register clock pins", "register data", "combinational", "SRAM")
    rows = []
    for unit in units:
        values = [mw(by_unit[unit][column]) for column in columns]
        rows.append((unit, *values, sum(values), mw(spread.get(unit, 0.0))))
    for key in ("ports", "shared by several units", "no load"):
        rows.append((f"unnamed logic: {key}", *([0.0] * (len(columns) + 1)), mw(spread.get(key, 0.0))))
    total = [sum(row[index] for row in rows) for index in range(1, len(columns) + 3)]
    rows.append(("total", *total))
    rows.sort(key=lambda row: (row[0] == "total", row[0].startswith("unnamed logic:"), -row[6]))
    header = ("unit", *columns, "total", "unnamed logic by fan-out")
    write_table(os.path.join(args.out, "units.tsv"), header, rows)
    print_table("Power by unit and class (mW, Liberty SRAM power only)", header, rows)
    if abs(total[5] - (table_mw - mw(physical_w)) - mw(physical_w)) > args.tolerance * table_mw:
        raise Failure("the units do not add up to the sign-off's table")
    if abs(sum(spread.values()) - by_unit["unnamed logic and repair cells"]["combinational"] + physical_w) > 1e-9:
        raise Failure("the unnamed logic's fan-out attribution lost power")

    # Registers: clock gates, clock and data activity
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))

    def clock_source(net):
        gate = None
        for _ in range(100):
            if net in clock_periods:
                return net, gate
            if net not in drivers:
                raise Failure(f"clock net {net} has no driver")
            driver, _ = drivers[net]
            cell, connections = netlist[driver]
            if "dlclkp" in cell:
                gate = gate or driver
                net = connections["CLK"][0]
            elif driver in clock_cells:
                inputs = [pin for pin in connections if cell_pins[cell][pin].get("direction") == "input"]
                if len(inputs) != 1:
                    raise Failure(f"clock cell {driver} ({cell}) has inputs {inputs}")
                net = connections[inputs[0]][0]
            else:
                raise Failure(f"clock net {net} is driven by {driver} ({cell}), which is no clock cell")
        raise Failure(f"clock net {net}: no clock port within 100 cells")

    def pin_activity(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            raise Failure(f"no workload activity for {key}")
        return activity[key]

    leaf_share = {}
    for name in clock_cells:
        cell, connections = netlist[name]
        sinks = [load for pin, nets in connections.items() if cell_pins[cell][pin].get("direction") == "output"
                 for net in nets for load, _ in loads[net]]
        if sinks and all(sink in registers for sink in sinks):
            for sink in sinks:
                leaf_share[sink] = workload[name][4] / len(sinks)

    facts = {}
    for name in registers:
        cell, connections = netlist[name]
        if "CLK" not in connections:
            raise Failure(f"register {name} ({cell}) has no CLK pin")
        source, gate = clock_source(connections["CLK"][0])
        cycles = 1.0 / clock_periods[source]
        clock_density = pin_activity(name, "CLK")[0]
        output = "Q" if "Q" in connections else "Q_N"
        changes = pin_activity(name, output)[0] / cycles
        facts[name] = {"unit": unit_of(name), "stem": stem_of(name), "gate": gate, "source": source,
                       "enable": "$_DFFE_" in name, "clocked": clock_density / (2 * cycles),
                       "changes": changes, "clock_w": register_clock[name], "leaf_w": leaf_share.get(name, 0.0),
                       "data_w": workload[name][4] - register_clock[name]}

    def summary(members):
        clocked = [fact for fact in members if fact["clocked"] > 0.99]
        rare = [fact for fact in clocked if fact["changes"] < 0.01]
        return (len(members), sum(fact["enable"] for fact in members), sum(fact["gate"] is not None for fact in members),
                len(clocked), 100 * sum(fact["changes"] for fact in members) / len(members),
                100 * max(fact["changes"] for fact in members), len(rare),
                mw(sum(fact["clock_w"] for fact in members)), mw(sum(fact["leaf_w"] for fact in members)),
                mw(sum(fact["clock_w"] + fact["leaf_w"] for fact in rare)))

    header = ("unit", "registers", "enable flops", "behind a gate", "clocked every cycle", "mean Q change %",
              "max Q change %", "clocked every cycle, Q change < 1%", "clock pins mW", "leaf clock share mW",
              "clock pins and leaf share of those < 1% mW")
    per_unit = collections.defaultdict(list)
    per_stem = collections.defaultdict(list)
    for fact in facts.values():
        per_unit[fact["unit"] or "unnamed"].append(fact)
        per_stem[fact["stem"]].append(fact)
    rows = [(unit, *summary(members)) for unit, members in sorted(per_unit.items())]
    rows.append(("total", *summary(list(facts.values()))))
    write_table(os.path.join(args.out, "registers.tsv"), header, rows)
    print_table("Registers by unit (Q change: share of clock cycles in which Q changed on the workload)", header, rows)
    rows = [(stem, *summary(members)) for stem, members in sorted(per_stem.items())]
    write_table(os.path.join(args.out, "register_groups.tsv"), ("group", *header[1:]), rows)
    say(f"{len(rows)} register groups written to register_groups.tsv")

    # Clock gates
    rows = []
    for name in sorted(clock_cells):
        cell, connections = netlist[name]
        if "dlclkp" not in cell:
            continue
        source, _ = clock_source(connections["CLK"][0])
        cycles = 1.0 / clock_periods[source]
        behind = [fact for fact in facts.values() if fact["gate"] == name]
        rows.append((name, len(behind), 100 * pin_activity(name, "GCLK")[0] / (2 * cycles),
                     mw(workload[name][4]), mw(sum(fact["clock_w"] for fact in behind))))
    write_table(os.path.join(args.out, "clock_gates.tsv"),
                ("gate", "registers", "enabled %", "gate mW", "clock pins behind mW"), rows)
    say(f"{len(rows)} clock gates written to clock_gates.tsv")

    # Clock tree by level of the trunk and the tree below the taps
    # Split the switching into the sinks' pins, the tree's own inputs and the wires
    # Each pin's share is half its Liberty capacitance times the supply
    # squared at the pin's transition density, as the timer counts it.
    volts = 1.8
    pin_switching = collections.defaultdict(lambda: [0.0, 0.0])
    for name, (cell, connections) in netlist.items():
        for pin, nets in connections.items():
            if cell_pins[cell][pin].get("direction") != "input" or not nets or nets[0] not in drivers:
                continue
            driver = drivers[nets[0]][0]
            if driver not in clock_cells:
                continue
            capacitance = float(cell_pins[cell][pin].get("capacitance", 0.0)) * 1e-12
            energy = 0.5 * capacitance * volts ** 2 * pin_activity(name, pin)[0]
            pin_switching[driver][0 if name in clock_cells else 1] += energy

    def tree_part(name):
        if "dlclkp" in workload[name][0]:
            return "clock gates"
        if name.startswith("clkbuf_leaf_"):
            return "builder's tree, leaf cells"
        if name.startswith("clkbuf_"):
            return "builder's tree, upper levels"
        return "trunk to the taps"

    parts_of_tree = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in clock_cells:
        row = parts_of_tree[tree_part(name)]
        row[0] += 1
        row[1] += workload[name][1]
        row[2] += pin_switching[name][0]
        row[3] += pin_switching[name][1]
        row[4] += workload[name][2] - pin_switching[name][0] - pin_switching[name][1]
    header = ("part", "cells", "internal mW", "switching of clock cell inputs mW", "switching of sink pins mW",
              "switching of wires mW", "total mW")
    rows = [(part, count, mw(internal), mw(inputs), mw(sinks), mw(wires), mw(internal + inputs + sinks + wires))
            for part, (count, internal, inputs, sinks, wires) in sorted(parts_of_tree.items())]
    rows.append(("total", *[sum(row[index] for row in rows) for index in range(1, 7)]))
    write_table(os.path.join(args.out, "clock_tree.tsv"), header, rows)
    print_table("Clock tree (switching is charged to the cell that drives the net)", header, rows)
    if abs(rows[-1][6] - mw(sums["clock_power_mw"])) > args.tolerance * mw(sums["clock_power_mw"]):
        raise Failure("the clock tree's parts do not add up to its power")
    if min(row[5] for row in rows) < 0:
        raise Failure("a clock tree part has less switching than its pins take")

    # SRAM clock pins and enables
    rows = []
    for name in sorted(srams):
        port0 = pin_activity(name, "csb0")
        port1 = pin_activity(name, "csb1")
        rows.append((name, mw(workload[name][1]), mw(workload[name][4]), 100 * (1 - port0[1]), 100 * (1 - port1[1]),
                     pin_activity(name, "clk0")[0], pin_activity(name, "clk1")[0]))
    header = ("SRAM", "internal mW", "total mW", "port 0 selected %", "port 1 selected %", "clk0 density", "clk1 density")
    write_table(os.path.join(args.out, "sram.tsv"), header, rows)
    print_table("SRAMs (selected: share of time that csb is low)", header, rows)

    # Candidates: clock gates on rarely loaded registers
    # One gate per word (the name less its bit index). A word's load rate is
    # taken as twice the mean change rate of its bits, since a load of random
    # data changes half of them, and never below the busiest bit's. A gate
    # costs what the design's own gates draw on average.
    gates = [name for name in clock_cells if "dlclkp" in workload[name][0]]
    gate_w = sum(workload[name][4] for name in gates) / len(gates)
    candidates = [
        ("crossing buffer, a gate per word", r"^u_cdc_fifo\.cell_(words|circuits)\["),
        ("holding FIFO descriptors, already gated", r"^u_hold_fifo\.g_descriptor\["),
        ("holding FIFO busy flags", r"^u_hold_fifo\.busy_q\["),
        ("management registers, enable flops", r"^u_mgmt\..*\$_DFFE_"),
        ("management counters and write staging", r"^u_mgmt\.(cycles_q|dropped_q|pushed_out_q|state_write_)"),
        ("east port staging, enable flops", r"^u_east_out\..*\$_DFFE_"),
        ("comparison tree stages, a gate per node", r"^u_max_tree\."),
    ]
    rows = []
    for label, pattern in candidates:
        members = [(name, fact) for name, fact in facts.items() if re.search(pattern, name)]
        if not members:
            raise Failure(f"candidate {label}: no register matches {pattern}")
        words = collections.defaultdict(list)
        for name, fact in members:
            words[re.sub(r"\[\d+\](?=[^\[]*$)", "", name.split("$", 1)[0])].append(fact)
        pins = leaf = 0.0
        for bits in words.values():
            rate = min(1.0, max(max(fact["changes"] for fact in bits), 2 * sum(fact["changes"] for fact in bits) / len(bits)))
            clocked = max(fact["clocked"] for fact in bits)
            pins += sum(fact["clock_w"] for fact in bits) * max(0.0, 1 - rate / clocked)
            leaf += sum(fact["leaf_w"] for fact in bits) * max(0.0, 1 - rate / clocked)
        cost = gate_w * len(words) if "already" not in label else 0.0
        rows.append((label, len(members), len(words), mw(sum(fact["clock_w"] for _, fact in members)),
                     mw(pins), mw(leaf), mw(cost), mw(pins + leaf - cost)))

    # Candidate: SRAM clocks gated by their port enables
    # The Liberty view charges each clock edge the same energy whatever
    # csb is, so only a gate on clk0 and clk1 lowers the figure.
    pins = 0.0
    for name in srams:
        for port in ("0", "1"):
            selected = 1 - pin_activity(name, "csb" + port)[1]
            pins += workload[name][1] / 2 * (1 - selected)
    rows.append(("SRAM clocks gated by csb0 and csb1", len(srams), 2 * len(srams), mw(sum(workload[name][1] for name in srams)),
                 mw(pins), 0.0, mw(gate_w * 2 * len(srams)), mw(pins - gate_w * 2 * len(srams))))
    header = ("candidate", "registers", "gates", "clock pins now mW", "clock pin saving mW", "leaf share saving mW",
              "gate cost mW", "net saving mW")
    write_table(os.path.join(args.out, "candidates.tsv"), header, rows)
    print_table(f"Candidates (gate cost {gate_w * 1e6:.2f} uW each, the mean of the {len(gates)} gates in the design)", header, rows)

    # Compare the two SRAM views' power
    def clock_energy(path):
        text = open(need(path)).read()
        energies = {}
        for pin in ("clk0", "clk1"):
            match = re.search(r"pin\(" + pin + r"\)\{(.*?)\n    \}", text, re.S)
            if not match:
                raise Failure(f"{path}: no pin {pin}")
            energies[pin] = re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\(scalar\)\{\s*values\("([^"]*)"\);\s*\}\s*fall_power\(scalar\)\{\s*values\("([^"]*)"\)', match.group(1))
            if not energies[pin]:
                raise Failure(f"{path}: no internal power on {pin}")
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
        if not leakage:
            raise Failure(f"{path}: no cell leakage")
        return energies, float(leakage.group(1))

    signoff_view = clock_energy(os.path.join(power_dir, "macro0.lib"))
    project_view = clock_energy(args.sram_view)
    say(f"SRAM clock energies in the sign-off's view: {signoff_view[0]}, leakage {signoff_view[1]} mW")
    say(f"SRAM clock energies in the project's typical view: {project_view[0]}, leakage {project_view[1]} mW")
    say("the two views give the same power" if signoff_view == project_view else "the two views differ in power")
    flat = all(len({(rise, fall) for _, rise, fall in entries}) == 1 for entries in signoff_view[0].values())
    say("the clock energy is the same whatever csb0, web0 and csb1 are" if flat else "the clock energy depends on csb or web")
    sram_rows_mw = mw(sum(workload[name][4] for name in srams))
    say(f"{len(srams)} SRAM rows of the table hold {sram_rows_mw:.3f} mW; macro_power_mw is {figures['macro_power_mw']:.3f}, "
        f"{figures['macro_power_mw'] - sram_rows_mw:.3f} mW more, and macro_mw adds {mw(added_w):.3f}")
    say(f"power_mw {figures['power_mw']:.3f} less the table's {table_mw:.3f} is {figures['power_mw'] - table_mw:.3f} mW")
    say("PASS the sessions reproduce the sign-off's table and the classes add up to its figures")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
