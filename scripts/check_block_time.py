#!/usr/bin/env python3
"""Block time table from the block time bench's log, with the bound on the block-done beat."""

import argparse
import re
import sys

READ_LATENCY = 6
SFS = range(7, 13)
BLOCKS = ["header", "4/5", "4/6", "4/7", "4/8"]
ROW = re.compile(r"^block_time sf (\d+) (header|payload) rate 4/([5-8]) rows (\d+) cols (\d+) trials (\d+) words (\d+) "
                 r"first_word (-?\d+) (-?\d+) fetch_done (-?\d+) (-?\d+) last_nibble (-?\d+) (-?\d+) "
                 r"block_done (-?\d+) (-?\d+) interval (-?\d+) (-?\d+)$")
END = re.compile(r"^block_time end cases (\d+) nibbles_checked (\d+) faults (\d+)$")


def grid(title, figures, key):
    header = ["SF"] + BLOCKS
    rows = []
    for sf in SFS:
        row = [str(sf)]
        for block in BLOCKS:
            case = figures.get((sf, block))
            row.append("-" if case is None else str(case[key][1]))
        rows.append(row)
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--bound", type=int, required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    figures = {}
    failures = []
    notes = []
    end = None

    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("block_time"):
                continue
            match = ROW.match(line)
            closing = END.match(line)
            if closing:
                end = tuple(map(int, closing.groups()))
                continue
            if not match:
                failures.append(f"unparsed line: {line}")
                continue
            sf, kind, rate = int(match.group(1)), match.group(2), int(match.group(3))
            values = list(map(int, match.groups()[3:]))
            rows, cols, trials, words = values[:4]
            pairs = [tuple(values[4 + 2 * n:6 + 2 * n]) for n in range(5)]
            block = "header" if kind == "header" else f"4/{rate}"
            if (sf, block) in figures:
                failures.append(f"SF{sf} {block}: reported twice")
            figures[(sf, block)] = dict(zip(["first_word", "fetch_done", "last_nibble", "block_done", "interval"], pairs))
            expected = (sf - 2, 8) if block == "header" else (sf, rate)
            if (rows, cols) != expected:
                failures.append(f"SF{sf} {block}: {rows} rows and {cols} cols, expected {expected[0]} and {expected[1]}")
            for name, (low, high) in figures[(sf, block)].items():
                if low < 0:
                    failures.append(f"SF{sf} {block}: no {name} event")
                elif low != high:
                    notes.append(f"SF{sf} {block}: {name} varies with the data, {low} to {high} cycles over {trials} blocks")
            first_low, first_high = figures[(sf, block)]["first_word"]
            if first_low != READ_LATENCY or first_high != READ_LATENCY:
                failures.append(f"SF{sf} {block}: first word after {first_low} to {first_high} cycles, "
                                f"the bench must answer in {READ_LATENCY}")
            done = figures[(sf, block)]["block_done"][1]
            if done > args.bound:
                failures.append(f"SF{sf} {block}: block-done beat after {done} cycles, over the bound of {args.bound}")

    for sf in SFS:
        for block in BLOCKS:
            if (sf, block) not in figures:
                failures.append(f"SF{sf} {block}: missing from the log")

    if end is None:
        failures.append("the log has no end line, so the bench did not finish")
    else:
        cases, checked, faults = end
        if cases != len(SFS) * len(BLOCKS):
            failures.append(f"the bench ran {cases} cases, not {len(SFS) * len(BLOCKS)}")
        if checked == 0:
            failures.append("the bench checked no decoded nibble")
        if faults:
            failures.append(f"the bench found {faults} faults")

    if figures:
        text = grid("Cycles from the descriptor to the last decoded nibble", figures, "last_nibble")
        text += "\n" + grid("Cycles from the descriptor to the block-done beat", figures, "block_done")
        text += "\n" + grid("Cycles from one descriptor to the next, back to back", figures, "interval")
        worst = {name: max(case[name][1] for case in figures.values()) for name in ["last_nibble", "block_done", "interval"]}
        text += (f"\nWorst: block-done beat {worst['block_done']}, last nibble {worst['last_nibble']}, "
                 f"interval {worst['interval']} cycles\n")
        print(text)
        if args.table:
            with open(args.table, "w") as out:
                out.write(text)

    for note in notes:
        print(f"block time: {note}")
    for failure in failures:
        print(f"block time: {failure}")
    print("check-block-time: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
