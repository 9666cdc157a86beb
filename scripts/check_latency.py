#!/usr/bin/env python3
"""Read latency table from the latency bench's log, with the uncontended bound."""

import argparse
import re
import sys

LANES = 4
BANKS = 8
TRAFFIC_ROW = re.compile(r"^traffic lane (\d) bank (\d) reads (\d+) worst (-?\d+)$")
TRAFFIC_END = re.compile(r"^traffic best (\d+), (\d+) words returned without a request$")
ROW = re.compile(r"^latency lane (\d) bank (\d) uncontended (\d+) reads (-?\d+) worst, "
                 r"contended (\d+) reads (-?\d+) worst$")


def table(title, values):
    header = ["lane"] + [f"bank {b}" for b in range(BANKS)]
    rows = [[str(lane)] + ["-" if values[lane][b] is None else str(values[lane][b]) for b in range(BANKS)]
            for lane in range(LANES)]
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
    parser.add_argument("--traffic", action="append", default=[])
    args = parser.parse_args()

    uncontended = [[None] * BANKS for _ in range(LANES)]
    contended = [[None] * BANKS for _ in range(LANES)]
    failures = []
    passed = False

    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("latency "):
                match = ROW.match(line)
                if not match:
                    failures.append(f"unparsed line: {line}")
                    continue
                lane, bank, reads, worst, contended_reads, contended_worst = map(int, match.groups())
                if reads == 0 or contended_reads == 0:
                    failures.append(f"lane {lane} bank {bank}: no read measured")
                uncontended[lane][bank] = worst
                contended[lane][bank] = contended_worst
            elif line == "LATENCY PASS":
                passed = True

    for lane in range(LANES):
        for bank in range(BANKS):
            worst = uncontended[lane][bank]
            if worst is None:
                failures.append(f"lane {lane} bank {bank}: missing from the log")
            elif worst > args.bound:
                failures.append(f"lane {lane} bank {bank}: {worst} cycles, over the bound of {args.bound}")

    # The testbench's own traffic, reported without a bound. Its fastest read must take as long as a read
    # that meets no other request.
    traffic = [[None] * BANKS for _ in range(LANES)]
    for path in args.traffic:
        rows = 0
        best = None
        bench_passed = False
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith("traffic "):
                    match = TRAFFIC_ROW.match(line)
                    end = TRAFFIC_END.match(line)
                    if match:
                        lane, bank, reads, worst = map(int, match.groups())
                        rows += 1
                        if reads:
                            traffic[lane][bank] = max(worst, traffic[lane][bank] or 0)
                    elif end:
                        best = int(end.group(1))
                        if int(end.group(2)):
                            failures.append(f"{path}: {end.group(2)} words returned without a request")
                    else:
                        failures.append(f"unparsed line: {line}")
                elif line == "BENCH PASS":
                    bench_passed = True
        if rows != LANES * BANKS or best is None:
            failures.append(f"{path}: {rows} of {LANES * BANKS} lane and bank rows, summary {'found' if best else 'missing'}")
        if not bench_passed:
            failures.append(f"{path}: the testbench did not pass")
        floor = min((value for row in uncontended for value in row if value is not None), default=None)
        if best is not None and best != floor:
            failures.append(f"{path}: fastest read {best} cycles, against {floor} with one read in flight")

    if not any(value is None for row in uncontended for value in row):
        text = table("Worst read latency in cycles, one read in flight", uncontended)
        text += "\n" + table("Worst read latency in cycles, four lanes on one bank", contended)
        if args.traffic:
            text += "\n" + table("Worst read latency in cycles in the testbench's runs", traffic)
        print(text)
        if args.table:
            with open(args.table, "w") as out:
                out.write(text)

    if not passed:
        failures.append("the bench did not report a pass")
    for failure in failures:
        print(f"latency: {failure}")
    print("check-latency: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
