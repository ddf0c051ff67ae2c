#!/usr/bin/env python3
# Banned cells in a netlist

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function",
            "endfunction", "task", "endtask", "generate", "endgenerate", "always", "initial", "begin", "end"}

SHOWN = 20

# Cell type, then an instance name (plain or escaped), then the port list
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(')


def read_instances(path):
    """Return (cell, instance) pairs of every module in a structural netlist."""
    instances = []
    modules = 0
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    for statement in text.split(";"):
        statement = statement.strip()
        if re.match(r'^module\b', statement):
            modules += 1
        statement = re.sub(r'^(endmodule\s+)+', '', statement)
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            instances.append((match.group(1), match.group(2)))
    return modules, instances


def main():
    parser = argparse.ArgumentParser(description="Fail if a netlist instantiates a banned cell.")
    parser.add_argument("--banned", required=True, help="file with one banned cell per line")
    parser.add_argument("netlist")
    args = parser.parse_args()

    # Read the banned list
    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not banned:
        sys.exit(f"check_banned: FAIL: {args.banned} lists no cell")
    print(f"check_banned: {len(banned)} banned cells in {args.banned}")

    # Count instances by cell
    modules, instances = read_instances(args.netlist)
    if modules == 0 or not instances:
        sys.exit(f"check_banned: FAIL: {args.netlist} holds no module or no instance")
    print(f"check_banned: {args.netlist}: {modules} modules, {len(instances)} instances")
    found = Counter(cell for cell, _ in instances if cell in banned)
    named = [(cell, name) for cell, name in instances if cell in banned]
    for cell, name in named[:SHOWN]:
        print(f"check_banned: {name} is a banned {cell}")
    if len(named) > SHOWN:
        print(f"check_banned: and {len(named) - SHOWN} more")
    for cell, count in sorted(found.items()):
        print(f"check_banned: {count} instances of {cell}")

    if found:
        sys.exit(f"check_banned: FAIL: {sum(found.values())} banned instances in {args.netlist}")
    print(f"check_banned: PASS: no banned cell in {args.netlist}")


if __name__ == "__main__":
    main()
