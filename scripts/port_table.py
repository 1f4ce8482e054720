#!/usr/bin/env python3
"""Partition port table from flat timing"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "fast": "FF"}
COLUMNS = ("port", "direction", "setup_slack", "setup_from", "setup_to", "hold_slack", "hold_from", "hold_to")


def fail(message):
    print(f"port_table: FAIL, {message}")
    sys.exit(1)


def read_budgets(sdc):
    """Port patterns with their maximum delay, from the partition's SDC."""
    groups = {}
    budgets = []
    flow_only = False
    depth = 0
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue

        # the flow's own block, which sign-off leaves out
        if text.startswith("if {![info exists ::env(SIGNOFF_MODE)]}"):
            flow_only = True
            depth = 1
            continue
        if flow_only:
            depth += text.count("{") - text.count("}")
            if depth <= 0:
                flow_only = False
            continue

        match = re.match(r"set (\w+) \[get_ports (?:\{([^}]+)\}|(\S+?))\]$", text)
        if match:
            groups[match.group(1)] = (match.group(2) or match.group(3)).split()
            continue
        if not re.match(r"set_(input|output)_delay\b", text):
            continue
        match = re.match(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (-?\d+) "
                         r"(?:\$(\w+)|\[get_ports (?:\{([^}]+)\}|(\S+?))\])$", text)
        if not match:
            fail(f"{sdc}:{number} is not a port budget that this script reads: {text}")
        direction, side, value, group, braced, bare = match.groups()
        patterns = braced or bare
        if group:
            if group not in groups:
                fail(f"{sdc}:{number} names ${group}, which no earlier line sets")
            patterns = groups[group]
        else:
            patterns = patterns.split()
        budgets.append((side, patterns, int(value)))
    if not budgets:
        fail(f"{sdc} gives no port budget")
    return budgets


def budget_of(port, budgets, wanted="max"):
    """Every budget of one side on the port's bits, in the order of the SDC."""
    values = []
    for side, patterns, value in budgets:
        if side != wanted:
            continue
        for pattern in patterns:
            if port == pattern or fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(port, pattern.split("[")[0]):
                if value not in values:
                    values.append(value)
    return values


def read_ports(path):
    if not path.is_file():
        fail(f"{path} is missing; run make flat-timing first")
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        fail(f"{path} does not start with the header {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        rows[row["port"]] = row
    if not rows:
        fail(f"{path} lists no port")
    return rows


def read_paths(path):
    """Start and end point of the worst path through each port, from its report."""
    if not path.is_file():
        fail(f"{path} is missing; run make flat-timing first")
    paths = {}
    port = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Worst path through "):
            port = line.split()[-1]
            paths[port] = {}
        elif line.startswith(("Startpoint: ", "Endpoint: ")):
            if port is None:
                fail(f"{path}:{number} comes before any 'Worst path through' line")
            key, point = line.split(": ", 1)
            paths[port][key] = point.split(" (")[0]
    for port, points in paths.items():
        if set(points) != {"Startpoint", "Endpoint"}:
            fail(f"{path} gives no start and end point for {port}")
    return paths


def derivation(path, run, budgets):
    """The minimum budgets against what the top launches and captures."""
    if not run:
        fail("--derivation needs --derivation-run")
    if not path.is_file():
        fail(f"{path} is missing; run scripts/port_budgets.tcl first")
    lines = path.read_text().splitlines()
    header = ("port", "direction", "figure_ps", "pin", "flat_hold_slack_ps")
    if not lines or tuple(lines[0].split("\t")) != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    table = [
        "",
        f"Flat timing of run {run} at the fast corner (scripts/port_budgets.tcl) gives",
        "each port's figure; *Partition port budgets*, section Minimum delays, derives",
        "the minimum budgets from the figures of earlier runs. For an input, the",
        "figure is the earliest arrival",
        "at the partition's pin after the early clock of the partition's reference",
        "register, the one nearest its mean clock arrival. For an output, it is the",
        "latest time, after that register's late clock, by which the top's hold",
        "checks beyond the pin need the data. The margin is how far the minimum",
        "budget stands inside the figure.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Dir",
        "     - Figure (ps)",
        "     - Minimum budget (ps)",
        "     - Margin (ps)",
        "     - Worst bit",
    ]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
        port, direction, figure, pin, _ = fields
        minimums = budget_of(port, budgets, "min")
        if len(minimums) != 1:
            fail(f"{port} has {len(minimums)} minimum budgets in the constraints")
        value = float(figure)
        margin = value - minimums[0] if direction == "input" else minimums[0] - value
        table += [
            f"   * - ``{port}``",
            f"     - {'in' if direction == 'input' else 'out'}",
            f"     - {value:.1f}",
            f"     - {minimums[0]}",
            f"     - {margin:.1f}",
            f"     - ``{pin}``",
        ]
    return table


def slack(text):
    if text == "n/a":
        return "no path"
    float(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, default=ROOT / "build" / "flat" / "fce_top",
                        help="flat timing output (MODE/CORNER/ports.tsv)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "fce_rx" / "func.sdc")
    parser.add_argument("--run", required=True, help="name of the run that made the flat timing")
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "partition_ports.rst")
    parser.add_argument("--derivation", type=Path,
                        help="scripts/port_budgets.tcl's table, for the minimum budgets")
    parser.add_argument("--derivation-run", help="name of the run that the derivation timed")
    arguments = parser.parse_args()

    budgets = read_budgets(arguments.sdc)
    print(f"port_table: {len(budgets)} budgets read from {arguments.sdc}")
    corners = {corner: read_ports(arguments.flat / "func" / folder / "ports.tsv") for corner, folder in CORNERS.items()}
    paths = read_paths(arguments.flat / "func" / CORNERS["slow"] / "setup_ports.rpt")
    ports = sorted(corners["slow"])
    if sorted(corners["fast"]) != ports:
        fail("the slow and fast corners list different ports")

    lines = [
        ".. Generated by scripts/port_table.py from flat timing of run "
        f"{arguments.run}; edit the script, not this file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Dir",
        "     - Budget, max / min (ps)",
        "     - Launching register (worst setup, slow)",
        "     - Capturing register",
        "     - Setup, slow (ps)",
        "     - Setup, fast (ps)",
        "     - Hold, slow (ps)",
        "     - Hold, fast (ps)",
    ]
    for port in ports:
        slow, fast = corners["slow"][port], corners["fast"][port]
        if port.endswith("_clk"):
            continue
        values = budget_of(port, budgets)
        minimums = budget_of(port, budgets, "min")
        budget = ", ".join(str(value) for value in values) if values else "held constant"
        if minimums:
            budget += " / " + ", ".join(str(value) for value in minimums)
        direction = "in" if slow["direction"] == "input" else "out"
        if slow["setup_slack"] == "n/a":
            launch = capture = "no path"
        elif port not in paths:
            fail(f"the report of the slow corner has no path through {port}")
        else:
            launch = f"``{paths[port]['Startpoint']}``"
            capture = f"``{paths[port]['Endpoint']}``"
        lines += [
            f"   * - ``{port}``",
            f"     - {direction}",
            f"     - {budget}",
            f"     - {launch}",
            f"     - {capture}",
            f"     - {slack(slow['setup_slack'])}",
            f"     - {slack(fast['setup_slack'])}",
            f"     - {slack(slow['hold_slack'])}",
            f"     - {slack(fast['hold_slack'])}",
        ]
    if arguments.derivation:
        lines += derivation(arguments.derivation, arguments.derivation_run, budgets)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"port_table: wrote {len(ports)} ports to {arguments.out}")


if __name__ == "__main__":
    main()
