#!/usr/bin/env python3
"""Scan shift simulation of a flat netlist."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 16
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    """Map each net to the inputs that it drives: (kind, instance, output net, inversion)."""
    loads = defaultdict(list)
    text = open(path).read()
    for cell, name, pins in INSTANCE.findall(text):
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        if SCAN_FLOP.match(cell) and "SCD" in connections:
            loads[connections["SCD"]].append(("flop", name.strip(), connections.get("Q"), 0))
        elif BUFFERS.match(cell) and "A" in connections and "X" in connections:
            loads[connections["A"]].append(("repeater", name.strip(), connections["X"], 0))
        elif INVERTERS.match(cell) and "A" in connections and "Y" in connections:
            loads[connections["A"]].append(("repeater", name.strip(), connections["Y"], 1))
    for target, source in ASSIGN.findall(text):
        loads[net_name(source)].append(("repeater", "assign", net_name(target), 0))
    return loads


def trace_chain(loads, index):
    """Follow scan_in[index] through SCD and Q to scan_out[index].

    Returns the number of flops and whether the chain inverts, counting the
    inverters that repair put between them.
    """
    net = f"scan_in[{index}]"
    length = 0
    inverted = 0
    seen = set()
    while True:
        found = []
        pending = [(net, inverted)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{index}]":
                found.append(("port", None, parity))
            for kind, _, output, inversion in loads.get(current, []):
                if kind == "flop":
                    found.append((kind, output, parity))
                else:
                    pending.append((output, parity ^ inversion))
        if len(found) != 1:
            raise ValueError(f"branches or stops after {length} flops ({len(found)} successors)")
        kind, output, inverted = found[0]
        if kind == "port":
            return length, inverted
        length += 1
        net = output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    print(f"scan: tracing the chains of {args.netlist}")
    loads = read_netlist(args.netlist)
    chains = []
    broken = 0
    for index in range(CHAINS):
        try:
            length, inverted = trace_chain(loads, index)
            print(f"scan: chain {index} holds {length} flops{', inverting' if inverted else ''}")
        except ValueError as error:
            # Leave a chain that can't be traced out of the simulation
            length, inverted = 0, 0
            broken += 1
            print(f"scan: chain {index} FAIL, it {error}")
        chains.append((length, inverted))

    # Build the netlist with the kit's cell models
    models = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(args.build, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "tb_scan_shift",
        "--Mdir", args.build, "-o", "scan_shift",
        os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
        args.sram_model, args.netlist, os.path.join(here, "tb_scan_shift.sv"),
    ]
    print(f"scan: building in {args.build}")
    build = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode:
        print(build.stdout[-4000:])
        sys.exit("scan: the build failed")

    # Shift a random pattern through every chain
    plusargs = [f"+length{index}={length}" for index, (length, _) in enumerate(chains)]
    plusargs += [f"+invert{index}={inverted}" for index, (_, inverted) in enumerate(chains)]
    run = subprocess.run([os.path.join(args.build, "scan_shift"), f"+seed={args.seed}", "+verilator+rand+reset+2"] + plusargs,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="")
    passed = len(re.findall(r"^scan: chain \d+ .* PASS", run.stdout, re.M))
    failed = CHAINS - passed
    if passed + broken + len(re.findall(r"^scan: chain \d+ .* FAIL", run.stdout, re.M)) != CHAINS:
        print("scan: the simulation did not report every chain")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or run.returncode else 0)


if __name__ == "__main__":
    main()
