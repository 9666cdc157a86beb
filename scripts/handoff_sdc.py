#!/usr/bin/env python3
"""Write a self-contained hand-off SDC from a committed one and the measured clock arrivals."""

import argparse
import re
import sys

SIGNOFF_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
COLLECTION = re.compile(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]\s*$", re.S)
DELAY = re.compile(r"\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(-?[0-9.]+)")
CONCAT = re.compile(r"\[concat\s+([^\[\]]*(?:\[get_ports\s+[^\[\]]*\][^\[\]]*)*)\]")


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"handoff_sdc: {path}: unparsed line: {line.rstrip()}")
            clock, pin, mean, early, late = fields
            arrivals[clock] = {"pin": pin, "mean": float(mean), "early": float(early), "late": float(late)}
    if not arrivals:
        sys.exit(f"handoff_sdc: {path} holds no arrival")
    return arrivals


def statements(text):
    """Split Tcl text into statements, joining lines inside brackets and braces."""
    current, depth = [], 0
    for line in text.splitlines():
        if not current and line.lstrip().startswith("#"):
            yield line
            continue
        current.append(line)
        depth += line.count("[") + line.count("{") - line.count("]") - line.count("}")
        if depth <= 0:
            yield "\n".join(current)
            current, depth = [], 0
    if current:
        sys.exit("handoff_sdc: unbalanced brackets at the end of the file")


def patterns_of(argument, collections):
    argument = argument.strip()
    if argument.startswith("$"):
        name = argument[1:]
        if name not in collections:
            sys.exit(f"handoff_sdc: ${name} is not a port collection")
        return collections[name]
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", argument)
    if not match:
        sys.exit(f"handoff_sdc: can't take ports from {argument}")
    return (match.group(1) or match.group(2)).split()


def ports_expression(patterns):
    return "[get_ports {" + " ".join(patterns) + "}]"


def expand(statement, collections, references, arrivals):
    for match in CONCAT.finditer(statement):
        parts = re.findall(r"\$\w+|\[get_ports\s+[^\[\]]*\]", match.group(1))
        patterns = [pattern for part in parts for pattern in patterns_of(part, collections)]
        statement = statement.replace(match.group(0), ports_expression(patterns))
    for name, patterns in collections.items():
        statement = re.sub(r"\$" + name + r"\b", lambda _: ports_expression(patterns), statement)

    match = DELAY.search(statement)
    if not match:
        return [statement]
    variable, side, budget = match.groups()
    if variable not in references:
        sys.exit(f"handoff_sdc: ${variable} is no at_mean_arrival reference")
    clock = references[variable]
    arrival = arrivals[clock]
    # An input is launched by the outside register at the arrival, late for
    # setup and early for hold. An output is captured there, which moves its
    # required time later by the arrival, early for setup and late for hold.
    output = statement.lstrip().startswith("set_output_delay")
    lines = []
    for this_side in ([side] if side else ["-max", "-min"]):
        if output:
            time = float(budget) - arrival["early" if this_side == "-max" else "late"]
        else:
            time = float(budget) + arrival["late" if this_side == "-max" else "early"]
        lines.append(statement.replace(match.group(0), f"-clock {clock} {this_side} {time:.3f}"))
    return lines


def arrival_note(clock, arrival, corner):
    return [
        f"# The {clock} port budgets count from the {clock} arrival at the register nearest",
        f"# the mean, {arrival['pin']}, which on the final layout",
        f"# at the {corner} corner with propagated clocks is {arrival['early']:.3f} ns early and {arrival['late']:.3f} ns late",
        f"# (the mean of all {clock} registers is {arrival['mean']:.3f} ns). Each input delay below is",
        "# its budget plus the late arrival for -max and the early one for -min. Each",
        "# output delay is its budget minus the early arrival for -max and the late one",
        "# for -min, since the outside register captures at that arrival.",
    ]


def generate(source, arrivals, corner):
    with open(source) as handle:
        text = handle.read()
    collections, references = {}, {}
    out = []
    for statement in statements(text):
        if SIGNOFF_SOURCE.match(statement):
            continue
        match = REFERENCE.match(statement)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"handoff_sdc: no arrival measured for {clock}")
            references[variable] = clock
            if len(references) == 1:
                out.append("# Clock arrivals")
            out.extend(arrival_note(clock, arrivals[clock], corner))
            continue
        match = COLLECTION.match(statement)
        if match:
            collections[match.group(1)] = match.group(2).split()
            continue
        out.extend(expand(statement, collections, references, arrivals))
    commands = "\n".join(line for line in out if not line.lstrip().startswith("#"))
    for leftover in ("$", "{*}", "source ", "at_mean_arrival", "/opt/"):
        if leftover in commands:
            sys.exit(f"handoff_sdc: '{leftover}' left in the written constraints")
    return re.sub(r"\n{3,}", "\n\n", "\n".join(out)).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--no-driving-cell", action="store_true")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    body = generate(options.sdc, read_arrivals(options.arrivals), options.corner)
    title, _, rest = body.partition("\n")
    header = [f"{title}, {options.corner} corner",
              f"# Written by scripts/handoff_sdc.py from {options.sdc}; edit that file, not this one."]
    if options.no_driving_cell:
        rest = "\n".join(line for line in rest.splitlines() if not line.startswith("set_driving_cell")) + "\n"
        header.append("# Without the port driving cell, for writing timing models.")
    with open(options.output, "w") as handle:
        handle.write("\n".join(header) + "\n" + rest)


if __name__ == "__main__":
    main()
