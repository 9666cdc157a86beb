#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF: cells by kind, the group's box, and their area from the cell LEF."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\w+?)_(nand2|nor2|inv|mux2|flop)_(\d+)(_tie)?$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expect-groups", type=int, required=True)
    parser.add_argument("--expect-per-group", type=int, required=True)
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    units = None
    groups = defaultdict(lambda: {"kinds": defaultdict(int), "ties": 0, "xs": [], "ys": [], "area": 0.0})
    inside = False
    with open(args.def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                spare = SPARE.match(name)
                if not spare:
                    if name.startswith("spare_"):
                        sys.exit(f"spare_cells: {name} does not follow the naming rule")
                    continue
                group = groups[spare.group(1)]
                if spare.group(4):
                    group["ties"] += 1
                else:
                    group["kinds"][spare.group(2)] += 1
                    group["xs"].append(int(x))
                    group["ys"].append(int(y))
                if master not in areas:
                    sys.exit(f"spare_cells: no size for {master}")
                group["area"] += areas[master]
    if units is None:
        sys.exit("spare_cells: no UNITS line")

    failures = []
    if len(groups) != args.expect_groups:
        failures.append(f"{len(groups)} groups, expected {args.expect_groups}")
    print(f"{'group':<20} {'nand2':>5} {'nor2':>4} {'inv':>4} {'mux2':>4} {'flop':>4} {'ties':>4} "
          f"{'x um':>14} {'y um':>14} {'area um2':>9}")
    total_cells = total_area = 0
    for name in sorted(groups):
        group = groups[name]
        cells = sum(group["kinds"].values())
        if cells != args.expect_per_group or group["ties"] != cells:
            failures.append(f"group {name}: {cells} spares and {group['ties']} ties, expected {args.expect_per_group}")
        xs = f"{min(group['xs']) / units:.0f}-{max(group['xs']) / units:.0f}"
        ys = f"{min(group['ys']) / units:.0f}-{max(group['ys']) / units:.0f}"
        kinds = group["kinds"]
        print(f"{name:<20} {kinds['nand2']:>5} {kinds['nor2']:>4} {kinds['inv']:>4} {kinds['mux2']:>4} "
              f"{kinds['flop']:>4} {group['ties']:>4} {xs:>14} {ys:>14} {group['area']:>9.1f}")
        total_cells += cells + group["ties"]
        total_area += group["area"]
    print(f"total: {len(groups)} groups, {total_cells} cells, {total_area:.1f} um2")
    for failure in failures:
        print(f"spare_cells: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
