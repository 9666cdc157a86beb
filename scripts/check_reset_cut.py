#!/usr/bin/env python3
"""Verdict of the reset-cut bench: every cut's packet words exact, and the cuts reached every lane's word."""

import re
import sys

CONTEXT = re.compile(r"^context (\d+) on lane (\d): (\d+) symbols, (\d+) words$")
CUT = re.compile(r"^cut at offset (\d+): forming ([01]{4}), wrong words (\d+), stray words (\d+)$")
LANE = re.compile(r"^lane (\d): demapper forming a word at (\d+) of (\d+) cuts$")
SUMMARY = re.compile(r"^cuts (\d+), offsets (\d+) to (\d+), findings (\d+)$")
LANES = 4


def main():
    if len(sys.argv) != 2:
        print("usage: check_reset_cut.py SIMULATION_LOG")
        return 2
    failures = []
    findings = []
    contexts = {}
    cuts = []
    lanes = {}
    summary = None
    passed = False

    try:
        log = open(sys.argv[1])
    except OSError as error:
        print(f"reset-cut: {error}")
        print("check-reset-cut: FAIL")
        return 1

    with log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("RESET CUT FINDING: "):
                findings.append(line[len("RESET CUT FINDING: "):])
            elif line.startswith("context "):
                match = CONTEXT.match(line)
                if not match:
                    failures.append(f"unparsed line: {line}")
                    continue
                contexts[int(match.group(2))] = (int(match.group(1)), int(match.group(3)), int(match.group(4)))
            elif line.startswith("cut at offset "):
                match = CUT.match(line)
                if not match:
                    failures.append(f"unparsed line: {line}")
                    continue
                cuts.append((int(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4))))
            elif line.startswith("lane "):
                match = LANE.match(line)
                if not match:
                    failures.append(f"unparsed line: {line}")
                    continue
                lanes[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("cuts "):
                summary = SUMMARY.match(line)
                if not summary:
                    failures.append(f"unparsed line: {line}")
            elif line == "RESET CUT PASS":
                passed = True

    if sorted(contexts) != list(range(LANES)):
        failures.append(f"packets reported for lanes {sorted(contexts)} only")
    for lane, (context, symbols, words) in sorted(contexts.items()):
        print(f"lane {lane}: context {context}, {symbols} symbols, {words} words a cut")

    if summary is None:
        failures.append("no summary line")
    else:
        count, first, last, reported = (int(value) for value in summary.groups())
        offsets = [cut[0] for cut in cuts]
        if count != len(cuts) or offsets != list(range(first, last + 1)):
            failures.append(f"{len(cuts)} cut lines for {count} cuts at offsets {first} to {last}")
        if reported != len(findings):
            failures.append(f"{len(findings)} finding lines for {reported} findings")
        print(f"{len(cuts)} cuts at offsets {first} to {last} clk cycles after lane 0's first beat")

    # Offsets at which each lane's demapper was forming a word (bit l of the forming field is lane l)
    forming = {lane: [cut[0] for cut in cuts if cut[1][LANES - 1 - lane] == "1"] for lane in range(LANES)}
    if sorted(lanes) != list(range(LANES)):
        failures.append(f"forming counts reported for lanes {sorted(lanes)} only")
    for lane in range(LANES):
        if not forming[lane]:
            failures.append(f"no cut fell while lane {lane}'s demapper was forming a word")
        elif lane in lanes and lanes[lane][0] != len(forming[lane]):
            failures.append(f"lane {lane}: {lanes[lane][0]} forming cuts reported, {len(forming[lane])} listed")
        print(f"lane {lane}: forming a word at the cut at offsets {', '.join(map(str, forming[lane])) or 'none'}")

    bad = [cut for cut in cuts if cut[2] or cut[3]]
    for offset, mask, wrong, stray in bad:
        failures.append(f"cut at offset {offset} (forming {mask}): {wrong} wrong words, {stray} stray words")
    for finding in findings:
        print(f"finding: {finding}")
    if findings and not bad:
        failures.append(f"{len(findings)} findings")

    if not passed:
        failures.append("the bench did not report a pass")
    for failure in failures:
        print(f"reset-cut: {failure}")
    print("check-reset-cut: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
