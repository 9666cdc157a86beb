#!/usr/bin/env python3
"""Five worst paths of each path group from the flat timing reports, as an rst excerpt."""

import argparse
import re
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (\S+)")
KIND = re.compile(r"^Path Type: (max|min)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    found = []
    start = end = group = kind = None
    with open(report) as text:
        for line in text:
            for pattern, name in ((START, "start"), (END, "end"), (GROUP, "group"), (KIND, "kind")):
                match = pattern.match(line)
                if match:
                    if name == "start":
                        start, end, group, kind = match.group(1), None, None, None
                    elif name == "end":
                        end = match.group(1)
                    elif name == "group":
                        group = match.group(1)
                    else:
                        kind = match.group(1)
            match = SLACK.match(line)
            if match:
                if None in (start, end, group, kind):
                    sys.exit(f"flat_paths: a slack line in {report} without its path header")
                found.append((group, kind, float(match.group(1)), start, end))
                start = end = group = kind = None
    if not found:
        sys.exit(f"flat_paths: no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat_MODE_CORNER.rpt files")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    print("Flat timing: the five worst paths of each path group")
    print("=" * 52)
    print()
    print(".. Made by scripts/flat_paths.py from the flat timing reports of make pool-flat.\n")
    for report in args.reports:
        run = re.search(r"flat_(\w+?)_(slow|fast)\.rpt$", report)
        if not run:
            sys.exit(f"flat_paths: {report} is not named flat_MODE_CORNER.rpt")
        unique = {}
        for group, kind, slack, start, end in paths(report):
            key = (group, kind, start, end)
            unique[key] = min(slack, unique.get(key, slack))
        kinds = {"max": "setup", "min": "hold"}
        for kind in ("max", "min"):
            groups = sorted({group for group, path_kind, _, _ in unique if path_kind == kind})
            for group in groups:
                rows = sorted((slack, start, end) for (g, k, start, end), slack in unique.items()
                              if g == group and k == kind)[:args.count]
                print(f"{run.group(1)} mode, {run.group(2)} corner, {kinds[kind]}, path group {group}::\n")
                for slack, start, end in rows:
                    print(f"    {slack:+8.3f}  {start} -> {end}")
                print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
