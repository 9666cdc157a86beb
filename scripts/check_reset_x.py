#!/usr/bin/env python3
"""Unknown control outputs found by the four-state reset bench, as a table."""

import re
import sys

UNKNOWN = re.compile(r"^(\S+)\s+unknown in (\d+) samples, first in clk cycle (\d+)$")
LANE = re.compile(r"^lane (\d): (\d+) reads, (\d+) payload beats$")
SUMMARY = re.compile(r"^last words (\d+), IDENTITY ([0-9a-fx]+), (\d+) samples over (\d+) clk cycles$")


def main():
    failures = []
    unknown = []
    lanes = {}
    summary = None
    passed = False

    with open(sys.argv[1]) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("unknown: "):
                continue
            if " unknown in " in line:
                match = UNKNOWN.match(line)
                if not match:
                    failures.append(f"unparsed line: {line}")
                    continue
                unknown.append(match.groups())
            elif line.startswith("lane "):
                match = LANE.match(line)
                if not match:
                    failures.append(f"unparsed line: {line}")
                    continue
                lanes[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("last words "):
                summary = SUMMARY.match(line)
                if not summary:
                    failures.append(f"unparsed line: {line}")
            elif line == "RESET X PASS":
                passed = True

    if sorted(lanes) != [0, 1, 2, 3]:
        failures.append(f"activity reported for lanes {sorted(lanes)} only")
    if summary is None:
        failures.append("no summary line")
    else:
        print(f"{summary.group(4)} clk cycles, {summary.group(3)} samples, {summary.group(1)} last words out")
    for lane, (reads, beats) in sorted(lanes.items()):
        print(f"lane {lane}: {reads} reads, {beats} payload beats")

    if unknown:
        header = ("output", "samples unknown", "first clk cycle")
        widths = [max(len(cell) for cell in column) for column in zip(header, *unknown)]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for row in unknown:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
        failures.append(f"{len(unknown)} control outputs unknown after reset")

    if not passed:
        failures.append("the bench did not report a pass")
    for failure in failures:
        print(f"reset-x: {failure}")
    print("check-reset-x: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
