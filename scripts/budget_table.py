#!/usr/bin/env python3
"""Merge the partition-budget tables of the flat timing runs into reStructuredText, and judge them."""

import argparse
import csv
import os
import sys
import textwrap

COLUMNS = ["mode", "corner", "lane", "group", "direction", "check", "flat_ns", "flat_pin", "top_ns", "top_pin",
           "lane_ns", "lane_pin", "clock_ns", "clock_pin_ns"]
NUMBERS = ["flat_ns", "top_ns", "lane_ns", "clock_ns", "clock_pin_ns"]
PINS = ["flat_pin", "top_pin", "lane_pin"]
RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
LANES = [f"u_lane{number}" for number in range(4)]
GROUPS = {"bin": ("in", "out"), "wr": ("in", "out"), "blk": ("in", "out"), "rd": ("in", "out"),
          "done": ("in", "out"), "pkt": ("in", "out"), "scan": ("in", "out"), "rst_n": ("in",)}
CHECKS = ("setup", "hold")
MODE_NAMES = {"func": "functional mode", "shift": "scan shift"}


def read_runs(paths):
    rows = {}
    errors = []
    files_of_run = {}
    for path in paths:
        try:
            handle = open(path, newline="")
        except OSError as error:
            errors.append(f"{path}: {error.strerror}")
            continue
        with handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != COLUMNS:
                errors.append(f"{path}: header is {header}, not {COLUMNS}")
                continue
            for line, fields in enumerate(reader, start=2):
                where = f"{path}:{line}"
                if len(fields) != len(COLUMNS):
                    errors.append(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
                    continue
                row = dict(zip(COLUMNS, fields))
                run = (row["mode"], row["corner"])
                key = (run, row["lane"], row["group"], row["direction"], row["check"])
                if run not in RUNS:
                    errors.append(f"{where}: unknown run {run}")
                elif row["lane"] not in LANES:
                    errors.append(f"{where}: unknown lane {row['lane']}")
                elif row["group"] not in GROUPS or row["direction"] not in GROUPS[row["group"]]:
                    errors.append(f"{where}: unknown port group {row['group']} {row['direction']}")
                elif row["check"] not in CHECKS:
                    errors.append(f"{where}: unknown check {row['check']}")
                elif key in rows:
                    errors.append(f"{where}: second row for {key}")
                elif any(row[name] == "none" for name in NUMBERS + PINS):
                    errors.append(f"{where}: no path through {row['lane']} {row['group']} {row['direction']} "
                                  f"({row['check']})")
                else:
                    try:
                        for name in NUMBERS:
                            row[name] = float(row[name])
                    except ValueError:
                        errors.append(f"{where}: {row[name]!r} is no number")
                        continue
                    if not all(row[name] for name in PINS):
                        errors.append(f"{where}: a pin name is empty")
                        continue
                    rows[key] = row
                    files_of_run.setdefault(run, set()).add(path)

    for run, files in files_of_run.items():
        if len(files) > 1:
            errors.append(f"run {' '.join(run)} is in more than one file: {', '.join(sorted(files))}")
    for run in RUNS:
        for lane in LANES:
            for group, directions in GROUPS.items():
                for direction in directions:
                    for check in CHECKS:
                        if (run, lane, group, direction, check) not in rows:
                            errors.append(f"missing: {' '.join(run)} {lane} {group} {direction} {check}")
    return rows, errors


def worst(rows, run, lane, group, check, kind):
    found = [rows[(run, lane, group, direction, check)] for direction in GROUPS[group]]
    return min(found, key=lambda row: row[f"{kind}_ns"])


def overruns(rows):
    """Every lane, port group, run and check where either side's margin is negative"""
    found = []
    for run in RUNS:
        for lane in LANES:
            for group in GROUPS:
                for check in CHECKS:
                    for kind, side in (("top", "top"), ("lane", "lane")):
                        row = worst(rows, run, lane, group, check, kind)
                        if row[f"{kind}_ns"] < 0:
                            found.append(f"{' '.join(run)} {lane} {group} {check}: {side} side "
                                         f"{row[f'{kind}_ns']:+.3f} ns at {row[f'{kind}_pin']}")
    return found


def table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(text + [rule, ""])


def render(rows, sources):
    out = [".. Made by scripts/budget_table.py from", f"   {', '.join(sources)}", ""]

    out += [textwrap.fill("Mean clock arrival at each lane's registers, and at its ``clk`` pin in parentheses "
                          "(ns):", 78), ""]
    header = ["lane"] + [f"{mode} {corner}" for mode, corner in RUNS]
    body = []
    for lane in LANES:
        first = [rows[(run, lane, "bin", "in", "setup")] for run in RUNS]
        body.append([lane] + [f"{row['clock_ns']:.3f} ({row['clock_pin_ns']:.3f})" for row in first])
    out.append(table(header, body))

    for run in RUNS:
        out += [textwrap.fill(f"{MODE_NAMES[run[0]].capitalize()}, {run[1]} corner: worst slack through each "
                              "port group and each side's margin against the lane's budgets (ns).", 78), ""]
        header = ["lane", "group", "setup flat", "hold flat", "setup top", "hold top", "setup lane", "hold lane"]
        body = []
        for lane in LANES:
            for group in GROUPS:
                cells = [lane, group]
                for kind in ("flat", "top", "lane"):
                    for check in CHECKS:
                        cells.append(f"{worst(rows, run, lane, group, check, kind)[f'{kind}_ns']:+.3f}")
                body.append(cells)
        out.append(table(header, body))

    out += ["Worst margin of each side over the four lanes and the four runs (ns):", ""]
    header = ["group", "check", "top side", "where", "lane side", "where"]
    body = []
    for group in GROUPS:
        for check in CHECKS:
            cells = [group, check]
            for kind in ("top", "lane"):
                found = min((worst(rows, run, lane, group, check, kind) for run in RUNS for lane in LANES),
                            key=lambda row: row[f"{kind}_ns"])
                cells += [f"{found[f'{kind}_ns']:+.3f}",
                          f"{found['lane']}/{found[f'{kind}_pin']}, {found['mode']} {found['corner']}"]
            body.append(cells)
    out.append(table(header, body))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="flat_budgets_MODE_CORNER.csv of each run")
    parser.add_argument("--out", required=True, help="reStructuredText to write")
    parser.add_argument("--judge", action="store_true",
                        help="fail when either side's margin is negative anywhere")
    arguments = parser.parse_args()

    rows, errors = read_runs(arguments.runs)
    if errors:
        for error in errors:
            print(f"budget_table: {error}", file=sys.stderr)
        print(f"budget_table: {len(errors)} problem(s), no table written", file=sys.stderr)
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(render(rows, [path.rsplit("/", 1)[-1] for path in arguments.runs]))
    print(f"budget_table: {len(rows)} rows from {len(arguments.runs)} runs, wrote {arguments.out}")
    if arguments.judge:
        found = overruns(rows)
        for line in found:
            print(f"budget_table: overrun {line}", file=sys.stderr)
        if found:
            print(f"budget_table: FAIL, {len(found)} negative margin(s) over {len(RUNS)} runs, {len(LANES)} lanes "
                  f"and {len(GROUPS)} port groups", file=sys.stderr)
            return 1
        print(f"budget_table: PASS, both sides keep their share in {len(RUNS)} runs, {len(LANES)} lanes "
              f"and {len(GROUPS)} port groups, setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
