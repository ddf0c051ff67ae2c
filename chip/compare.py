#!/usr/bin/env python3
# Port slack comparison

import argparse
import re
import sys

GROUPS = [
    ("west inputs", r"cin_(valid|first|circuit|data)\b.*"),
    ("west output", r"cin_ready"),
    ("east input", r"cm_ready"),
    ("east outputs", r"cm_(valid|first|slot|data)\b.*"),
    ("north inputs", r"sch_(deq_valid|deq_circuit|rel_valid|rel_slot)\b.*"),
    ("north outputs", r"sch_(deq_ready|rsp_\w+|rel_ready)\b.*"),
    ("scan inputs", r"scan_in\[\d+\]"),
    ("scan outputs", r"scan_out\[\d+\]"),
    ("resets", r"rst_(core|line)_n"),
    ("test controls", r"test_mode|scan_en"),
]


def read_slacks(path):
    """Return {port: (direction, setup, hold)}, with None where no path is timed."""
    slacks = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "direction", "setup", "hold"]:
            sys.exit(f"compare: FAIL {path} has no port slack header")
        for line in table:
            port, direction, setup, hold = line.split()
            slacks[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not slacks:
        sys.exit(f"compare: FAIL {path} lists no port")
    return slacks


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return "other"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "untimed" if value is None else f"{value:.3f}"


def same_timing(reference, other, label):
    """List the ports that one table has and the other lacks, or times and the other doesn't."""
    faults = []
    for port in sorted(set(reference) | set(other)):
        if port not in reference or port not in other:
            faults.append(f"{label}: {port} is in one table only")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            if (reference[port][index] is None) != (other[port][index] is None):
                faults.append(f"{label}: {port} {check} is timed in one table only")
    return faults


def view_means(path):
    """Return {clock: mean register arrival in ns} that an SDC view counts its budgets from."""
    with open(path) as sdc:
        text = sdc.read()
    notes = re.findall(r"^# (\w+): mean register arrival ([-\d.]+) ns, early ([-\d.]+) ns, late ([-\d.]+) ns, \d+ registers$",
                       text, re.M)
    if not notes:
        sys.exit(f"compare: FAIL {path} names no mean clock arrival")
    return {clock: float(mean) for clock, mean, _, _ in notes}


def measured_means(path):
    """Return {clock: mean register arrival in ns} that the project's SDC counted from in the flat session."""
    try:
        with open(path) as table:
            means = {clock: float(mean) for clock, mean in (line.split() for line in table if line.strip())}
    except (OSError, ValueError) as error:
        sys.exit(f"compare: FAIL no mean clock arrival from the flat session in {path}: {error}")
    if not means:
        sys.exit(f"compare: FAIL {path} holds no mean clock arrival")
    return means


def mean_gap(view, measured, label):
    """Return the largest distance in ns of a view's mean arrival from the measured one, and the faults."""
    faults = []
    gap = 0.0
    for clock in sorted(set(view) | set(measured)):
        if clock not in view or clock not in measured:
            faults.append(f"{label}: {clock} has a mean arrival in one of the view and the flat session only")
            continue
        gap = max(gap, abs(view[clock] - measured[clock]))
    return gap, faults


def compare_views(arguments):
    faults = []
    largest = 0.0
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f"{mode} {corner}"
            gap, mean_faults = mean_gap(view_means(f"{arguments.views}/{arguments.top}_{mode}_{corner}.sdc"),
                                        measured_means(f"{arguments.dir}/project_{mode}_{corner}.tsv.clocks"), label)
            faults += mean_faults
            if gap > arguments.largest_gap:
                faults.append(f"{label}: the view counts from {gap * 1000:.1f} ps off the measured mean arrival")

            # A port's slack moves by the view's distance from the mean,
            # derated by up to 10%; the sign-off's own register pick at one
            # corner and the rounding of the tables take the last picosecond.
            tolerance = 1.1 * gap + 0.001
            project = read_slacks(f"{arguments.dir}/project_{mode}_{corner}.tsv")
            view = read_slacks(f"{arguments.dir}/view_{mode}_{corner}.tsv")
            faults += same_timing(project, view, label)
            differences = []
            for port in sorted(set(project) & set(view)):
                for index, check in ((1, "setup"), (2, "hold")):
                    if project[port][index] is None or view[port][index] is None:
                        continue
                    difference = view[port][index] - project[port][index]
                    differences.append(abs(difference))
                    if abs(difference) > tolerance:
                        faults.append(f"{label}: {port} {check} {text(view[port][index])} with the view's SDC, "
                                      f"{text(project[port][index])} with the project's")
            largest = max([largest] + differences)
            print(f"compare: {label}: {len(differences)} port slacks, largest difference {max(differences) * 1000:.1f} ps, "
                  f"allowed {tolerance * 1000:.1f} ps")
    for fault in faults[:20]:
        print(f"compare: FAIL {fault}")
    if faults:
        sys.exit(f"compare: FAIL {len(faults)} faults in the view's SDC against the project's")
    print(f"compare: the views' SDC times every port as the project's SDC does, within {largest * 1000:.1f} ps, "
          f"as their mean arrivals allow")


def compare_trial(arguments):
    faults = []
    rows = []
    for corner in arguments.corners:
        flat = read_slacks(f"{arguments.flat}/project_func_{corner}.tsv")
        trial = read_slacks(f"{arguments.trial}/{corner}.tsv")
        faults += same_timing(flat, trial, corner)
        for name, _ in GROUPS + [("other", None)]:
            ports = [port for port in sorted(set(flat) & set(trial)) if group_of(port) == name]
            if not ports:
                continue
            row = [corner, name]
            for index in (1, 2):
                flat_worst = worst(flat[port][index] for port in ports)
                trial_worst = worst(trial[port][index] for port in ports)
                shifts = [trial[port][index] - flat[port][index] for port in ports
                          if trial[port][index] is not None and flat[port][index] is not None]
                shift = f"{min(shifts):+.3f} to {max(shifts):+.3f}" if shifts else ""
                row += [text(flat_worst), text(trial_worst), shift]
                if trial_worst is not None and trial_worst < 0:
                    faults.append(f"{corner}: {name} {'setup' if index == 1 else 'hold'} slack {trial_worst:.3f} ns at the top")
            rows.append(row)
    header = ["corner", "ports", "setup flat", "setup top", "top - flat", "hold flat", "hold top", "top - flat"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as output:
        output.write(table)
    print(table, end="")
    print(f"compare: table written to {arguments.out}")
    for fault in faults:
        print(f"compare: FAIL {fault}")
    if faults:
        sys.exit(f"compare: FAIL {len(faults)} faults in the trial's port timing")
    print("compare: every port is timed at the top as flat, and none misses")


parser = argparse.ArgumentParser(description="Compare port slack tables")
commands = parser.add_subparsers(dest="command", required=True)
views = commands.add_parser("views", help="the view's SDC against the project's, on the flat block")
views.add_argument("--dir", required=True)
views.add_argument("--views", required=True)
views.add_argument("--top", required=True)
views.add_argument("--modes", nargs="+", required=True)
views.add_argument("--corners", nargs="+", required=True)
# The sign-off's one-corner sessions each count from the register nearest
# the mean at that corner, the view from the mean written as a number. A
# view whose number lies further off than this would shift every budget.
views.add_argument("--largest-gap", type=float, default=0.010)
trial = commands.add_parser("trial", help="the trial top with the block's model against the flat block")
trial.add_argument("--flat", required=True)
trial.add_argument("--trial", required=True)
trial.add_argument("--corners", nargs="+", required=True)
trial.add_argument("--out", required=True)
arguments = parser.parse_args()
if arguments.command == "views":
    compare_views(arguments)
else:
    compare_trial(arguments)
