#!/usr/bin/env python3
"""Line-domain reset paths."""

import json
import re
import sys
from collections import defaultdict, deque

TOP = "dharana_qm"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_1"

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
             "$dffsr", "$dffsre", "$dlatch", "$adlatch"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}

# Checked resets: label, net, a register that the net must clear
CHECKED = [
    ("line reset", "rst_line_n", "u_cell_in.ready_q"),
    ("core line reset", "core_rst_line_n", "u_cdc_fifo.write_gray_q"),
]

# Registers that each checked reset may reach: group, pin bits, reason
ALLOWED = {
    "rst_line_n": [
        ("u_cell_in.word_valid_q", 1,
         "The accept flag is one flop that samples ready and settles to either value, "
         "and the word registers load on cin_valid."),
    ],
    "core_rst_line_n": [
        ("u_cdc_fifo.g_cell[*].g_word[*].word_q", 1664,
         "The rst_core_n pin clears both pointers, no slot is read before its pointer passes "
         "the synchronizer, and every word is rewritten before the commit that publishes it."),
        ("u_cdc_fifo.g_cell[*].g_word[*].g_circuit.circuit_q", 36,
         "The circuit is rewritten with word 0 before the commit that publishes its slot."),
        ("u_cdc_fifo.g_cell[*].g_word[*].u_clock_gate.u_gate", 52,
         "The word gates clock only buffer words that are rewritten before a commit."),
        ("u_cdc_fifo.u_write_pointer_sync.stage1_q", 3,
         "The first synchronizer stage is held clear by core_rst_n from the same rst_core_n pin "
         "while write_gray_q clears."),
    ],
}

# Reset reported for information only
INFORMATION = ("core reset", "core_rst_n")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as netlist_file:
            design = json.load(netlist_file)
        return design["modules"][TOP]
    except (OSError, ValueError, KeyError) as error:
        fail(f"netlist {path} cannot be read ({error})")


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if set(value) <= {"0", "1"} else 0


def extend(signal, index, signed):
    if index < len(signal):
        return [signal[index]]
    return signal[-1:] if signed else []


def register_name(cell_name, cell, netnames):
    name = cell_name.removeprefix("$driver$")
    if name.startswith("$") and "Q" in cell["connections"]:
        bit = cell["connections"]["Q"][0]
        for net, entry in netnames.items():
            if not entry.get("hide_name") and bit in entry["bits"]:
                name = net
                break
    return re.sub(r"\[\d+\]", "[*]", name)


class Netlist:
    def __init__(self, top):
        self.netnames = top["netnames"]
        self.cells = top["cells"]
        self.drivers = defaultdict(list)
        self.sinks = []
        self.storage = {}
        self.async_pins = {}
        self.groups = {}
        for name, cell in self.cells.items():
            self.add_cell(name, cell)
        for output in self.drivers:
            self.drivers[output] = [bit for bit in self.drivers[output] if isinstance(bit, int)]
        self.loads = defaultdict(list)
        for output, inputs in self.drivers.items():
            for bit in inputs:
                self.loads[bit].append(output)

    def add_sinks(self, name, pin, signal):
        for bit in signal:
            if isinstance(bit, int):
                self.sinks.append((name, pin, bit))

    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        self.groups[name] = register_name(name, cell, self.netnames)

        # Take registers and latches as sources and sinks
        if kind in REGISTERS:
            for bit in connections["Q"]:
                self.storage[bit] = name
            self.async_pins[name] = [bit for pin in ASYNC_PINS - {"AD"} for bit in connections.get(pin, [])]
            for pin, signal in connections.items():
                if pin not in ASYNC_PINS and pin not in ("Q", "CLK"):
                    self.add_sinks(name, pin, signal)
            return

        # Take memories with their write ports as sinks
        # An asynchronous read port is combinational from its address.
        if kind == "$mem_v2":
            width = parameter(cell, "WIDTH")
            address_bits = parameter(cell, "ABITS")
            clocked = cell["parameters"]["RD_CLK_ENABLE"][::-1]
            if any(isinstance(bit, int) for bit in connections["RD_ARST"]):
                fail(f"memory {name} has an asynchronous read reset, which this check does not follow")
            for pin in ("WR_EN", "WR_ADDR", "WR_DATA"):
                self.add_sinks(name, pin, connections[pin])
            for port in range(parameter(cell, "RD_PORTS")):
                data = connections["RD_DATA"][port * width:(port + 1) * width]
                address = connections["RD_ADDR"][port * address_bits:(port + 1) * address_bits]
                if clocked[port] == "1":
                    for bit in data:
                        self.storage[bit] = name
                    for pin in ("RD_ADDR", "RD_EN", "RD_SRST"):
                        self.add_sinks(name, pin, connections[pin])
                else:
                    for bit in data:
                        self.drivers[bit].extend(address)
            return

        # Take the SRAM macro and the clock gate as storage
        if kind == SRAM or kind == CLOCK_GATE:
            for pin, signal in connections.items():
                if cell["port_directions"][pin] == "output":
                    for bit in signal:
                        self.storage[bit] = name
                elif pin not in ("clk0", "clk1", "CLK"):
                    self.add_sinks(name, pin, signal)
            return

        # Refuse storage that this check does not know
        if not kind.startswith("$") or kind.startswith("$mem") or "ff" in kind or "latch" in kind or kind == "$sr":
            fail(f"cell {name} of type {kind} is not known to this check")
        if kind in ("$check", "$print", "$assert", "$assume", "$cover"):
            return

        # Follow combinational cells bit by bit where the bits are independent
        output = connections.get("Y", [])
        a = connections.get("A", [])
        b = connections.get("B", [])
        select = connections.get("S", [])
        a_signed = parameter(cell, "A_SIGNED")
        b_signed = parameter(cell, "B_SIGNED")
        if kind in BITWISE:
            for index, bit in enumerate(output):
                self.drivers[bit].extend(extend(a, index, a_signed) + extend(b, index, b_signed))
        elif kind == "$bwmux":
            for index, bit in enumerate(output):
                self.drivers[bit].extend([a[index], b[index], select[index]])
        elif kind == "$mux":
            for index, bit in enumerate(output):
                self.drivers[bit].extend([a[index], b[index]] + select)
        elif kind == "$pmux":
            width = len(output)
            for index, bit in enumerate(output):
                self.drivers[bit].extend([a[index]] + [b[case * width + index] for case in range(len(select))] + select)
        elif kind == "$bmux":
            width = len(output)
            for index, bit in enumerate(output):
                self.drivers[bit].extend([a[case * width + index] for case in range(len(a) // width)] + select)
        elif kind == "$demux":
            width = len(a)
            for case in range(len(output) // width):
                for index in range(width):
                    self.drivers[output[case * width + index]].extend([a[index]] + select)
        elif kind in ("$add", "$sub"):
            for index, bit in enumerate(output):
                self.drivers[bit].extend(a[:index + 1] + b[:index + 1])
                self.drivers[bit].extend(a[-1:] if a_signed and index >= len(a) else [])
                self.drivers[bit].extend(b[-1:] if b_signed and index >= len(b) else [])
        else:
            inputs = [bit for pin, signal in connections.items()
                      if cell["port_directions"][pin] == "input" for bit in signal]
            for pin, signal in connections.items():
                if cell["port_directions"][pin] == "output":
                    for bit in signal:
                        self.drivers[bit].extend(inputs)

    def fan_in(self, start):
        seen = set()
        queue = deque(bit for bit in start if isinstance(bit, int))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.storage:
                queue.extend(self.drivers.get(bit, []))
        return seen

    def fan_out(self, start):
        reached = set(start)
        queue = deque(start)
        while queue:
            for bit in self.loads.get(queue.popleft(), []):
                if bit not in self.storage and bit not in reached:
                    reached.add(bit)
                    queue.append(bit)
        return reached

    def net_bits(self, net):
        if net not in self.netnames:
            fail(f"reset net {net} is not in the netlist")
        return {bit for bit in self.netnames[net]["bits"] if isinstance(bit, int)}

    def paths(self, net):
        """Registers that net clears, and the groups of other storage pins that they reach."""
        reset_bits = self.net_bits(net)
        cleared = {name for name, pins in self.async_pins.items() if pins and self.fan_in(pins) & reset_bits}
        cleared_bits = {bit for bit, name in self.storage.items() if name in cleared}
        reached = self.fan_out(cleared_bits)

        groups = defaultdict(lambda: {"bits": 0, "pins": defaultdict(int), "source_bits": []})
        for name, pin, bit in self.sinks:
            if name in cleared or bit not in reached:
                continue
            group = groups[self.groups[name]]
            group["bits"] += 1
            group["pins"][pin] += 1
            group["source_bits"].append(bit)
        for group in groups.values():
            sources = self.fan_in(group["source_bits"]) & cleared_bits
            group["from"] = sorted({self.groups[self.storage[bit]] for bit in sources})
        return cleared, len(cleared_bits), groups


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def describe(group):
    pins = ", ".join(f"{pin} {count}" for pin, count in sorted(group["pins"].items()))
    sources = ", ".join(group["from"][:4]) + (f" and {len(group['from']) - 4} more" if len(group["from"]) > 4 else "")
    return f"pin bits {pins}, from {sources}"


def check(netlist, label, net, required):
    cleared, cleared_bits, groups = netlist.paths(net)
    names = sorted({netlist.groups[name] for name in cleared})
    print(f"{label} {net}: clears {plural(len(names), 'register')} ({plural(cleared_bits, 'bit')})")
    if required not in names:
        print(f"FAIL: {label} {net} does not clear {required}")
        return False

    # Compare each reached group with the allowed list
    allowed = {group: (bits, reason) for group, bits, reason in ALLOWED[net]}
    passed = True
    for name in sorted(groups):
        group = groups[name]
        if name not in allowed:
            print(f"FAIL: {label} {net} reaches {name} ({describe(group)}), which is not allowed")
            passed = False
        elif group["bits"] > allowed[name][0]:
            print(f"FAIL: {label} {net} reaches {name} with {group['bits']} pin bits, "
                  f"{allowed[name][0]} allowed ({describe(group)})")
            passed = False
        else:
            print(f"  allowed: {name} ({describe(group)})")
            print(f"    {allowed[name][1]}")
    for name in sorted(set(allowed) - set(groups)):
        print(f"  not reached: {name}")
    if passed:
        print(f"PASS: {label} {net} reaches {plural(len(groups), 'group')}, every one allowed")
    return passed


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: reset_paths.py NETLIST.json")

    # Read the flat netlist
    print(f"reset paths: reading {sys.argv[1]}")
    netlist = Netlist(read_netlist(sys.argv[1]))
    print(f"reset paths: {len(netlist.cells)} cells, {len(netlist.sinks)} storage input bits")

    # Check the line-domain resets
    passed = all([check(netlist, label, net, required) for label, net, required in CHECKED])

    # Report the core reset, which keeps no state
    label, net = INFORMATION
    cleared, _, groups = netlist.paths(net)
    names = {netlist.groups[name] for name in cleared}
    print(f"{label} {net}: clears {plural(len(names), 'register')} and reaches {plural(len(groups), 'group')} that it "
          f"leaves alone, not checked because a core reset keeps no state (interface specification, Resets)")

    if not passed:
        print("FAIL: line-domain reset paths")
        sys.exit(1)
    print("PASS: line-domain reset paths")


if __name__ == "__main__":
    main()
