#!/usr/bin/env python3
"""Budget timing view of the lane: its real view with every port arc set to the lane's budget."""

import argparse
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;", re.M)
VALUES = re.compile(r"values\(([^;]*)\);", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
LIBRARY = re.compile(r'^library\s*\(\s*"?([\w]+)"?\s*\)')
TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint"),
          "rising_edge": ("cell_rise", "cell_fall")}


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != ["port", "direction", "late_ns", "early_ns"]:
        raise ValueError(f"{path}: header is {reader.fieldnames}")
    for row in reader:
        figures[row["port"]] = (row["direction"], float(row["late_ns"]), float(row["early_ns"]))
    if not figures:
        raise ValueError(f"{path}: no port")
    return figures


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group opened on line {start + 1} is not closed")


def set_tables(text, names, figure):
    """Every number of the named tables' values set to the figure, shapes kept"""
    count = 0
    for name in names:
        start = text.find(f"{name}(")
        if start < 0:
            raise ValueError(f"no {name} table")
        match = VALUES.search(text, start)
        if not match:
            raise ValueError(f"no values in the {name} table")
        body = NUMBER.sub(f"{figure:.5f}", match.group(1))
        text = text[:match.start(1)] + body + text[match.end(1):]
        count += 1
    return text, count


def transform(lines, figures, library_name):
    out = []
    pin = None
    pins = set()
    seen = {}
    arcs = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        library = LIBRARY.match(line)
        if library:
            line = line.replace(library.group(1), library_name, 1)
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            pins.add(pin)
        if pin is not None and pin != "clk" and TIMING.match(line):
            end = group_end(lines, index)
            block = "".join(lines[index:end + 1])
            kinds = TYPE.findall(block)
            if len(kinds) != 1 or kinds[0] not in TABLES:
                raise ValueError(f"pin {pin}: timing group of type {kinds} has no budget")
            if pin not in figures:
                raise ValueError(f"pin {pin}: no budget figure")
            direction, late, early = figures[pin]
            kind = kinds[0]
            if (kind == "rising_edge") != (direction == "output"):
                raise ValueError(f"pin {pin}: a {kind} arc on an {direction}")
            if kind == "setup_rising":
                figure = late
            elif kind == "hold_rising":
                figure = early
            else:
                # The early clock-to-output stands in the group with an sdf_cond
                figure = early if "sdf_cond" in block else late
            block, count = set_tables(block, TABLES[kind], figure)
            arcs += count
            seen.setdefault(pin, set()).add((kind, "sdf_cond" in block))
            out.append(block)
            index = end + 1
            continue
        out.append(line)
        index += 1

    missing = sorted(set(figures) - pins)
    if missing:
        raise ValueError(f"{len(missing)} port(s) with a budget but no pin, such as {missing[:4]}")
    unclocked = sorted(set(figures) - set(seen))
    if unclocked:
        # Constant outputs have no arc in the real view either
        print(f"budget_view: no arc in the real view, so none in the budget view: {' '.join(unclocked)}")
    for port, kinds in seen.items():
        direction = figures[port][0]
        expected = ({("setup_rising", False), ("hold_rising", False)} if direction == "input"
                    else {("rising_edge", False), ("rising_edge", True)})
        if kinds != expected:
            raise ValueError(f"pin {port}: arcs {sorted(kinds)}, expected {sorted(expected)}")
    return out, arcs, len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the lane's real timing view of one corner")
    parser.add_argument("figures", help="budget figures of that corner, from the view session")
    parser.add_argument("--library", required=True, help="library name of the budget view")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.figures)
        with open(arguments.view) as handle:
            lines = handle.readlines()
        out, arcs, pins = transform(lines, figures, arguments.library)
    except (OSError, ValueError) as error:
        print(f"budget_view: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(f"/* Made by scripts/budget_view.py from {arguments.view.rsplit('/', 1)[-1]} and "
                     f"{arguments.figures.rsplit('/', 1)[-1]}: every port arc carries the lane's budget */\n")
        handle.writelines(out)
    print(f"budget_view: {arcs} tables of {pins} pins set to the budget, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
