#!/usr/bin/env python3
"""Damage a copy of a Liberty view for the receipt check trials: lengthen one pin's clock-to-output delay."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["liberty"])
    parser.add_argument("liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add", type=float, required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.liberty) as handle:
        text = handle.read()
    pin = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(options.pin)}"?\s*\)\s*\{{', text, re.M)
    if not pin:
        sys.exit(f"handoff_trial: no pin {options.pin} in {options.liberty}")
    # The late arc, since the early one is the group with an sdf_cond
    start = None
    for arc in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(\s*sdf_cond)?", text[pin.end():]):
        if not arc.group(1):
            start = pin.end() + arc.end()
            break
    if start is None:
        sys.exit(f"handoff_trial: {options.pin} has no late clock-to-output arc")
    table = re.compile(r"(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\()([^)]*)(\))", re.S)
    changed = 0

    def lengthen(match):
        nonlocal changed
        changed += 1
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + options.add:.6f}",
                         match.group(2))
        return match.group(1) + numbers + match.group(3)

    end = text.find("timing_type", start)
    end = len(text) if end < 0 else end
    text = text[:start] + table.sub(lengthen, text[start:end]) + text[end:]
    if not changed:
        sys.exit(f"handoff_trial: no delay table in the clock-to-output arc of {options.pin}")
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"trial: {changed} delay tables of {options.pin} lengthened by {options.add * 1000:.0f} ps")


if __name__ == "__main__":
    main()
