#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF: cells by kind, the group's box, their area from the cell LEF,
and the spares that an ECO has taken into the function (a pin on a net other than the spare's own tie net)."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\w+?)_(nand2|nor2|inv|mux2|flop)_(\d+)(_tie)?$")
NET_START = re.compile(r"^\s*-\s+(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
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
    parser.add_argument("--changes", help="change list whose spares must be the taken ones")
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

    # Taken spares
    taken = set()
    with open(args.def_file) as design:
        text = design.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("spare_cells: no NETS section")
    for statement in text[start:end].split(";")[1:]:
        name = NET_START.match(statement)
        if not name:
            continue
        for inst, pin in NET_PIN.findall(statement.split("+")[0]):
            spare = SPARE.match(inst)
            # The flip-flops' clock pins are on the tree from the start
            if spare and not spare.group(4) and pin != "CLK" and name.group(1) != f"{inst}_low":
                taken.add(inst)
    for inst in taken:
        groups[SPARE.match(inst).group(1)]["taken"] = groups[SPARE.match(inst).group(1)].get("taken", 0) + 1

    failures = []
    if len(groups) != args.expect_groups:
        failures.append(f"{len(groups)} groups, expected {args.expect_groups}")
    print(f"{'group':<20} {'nand2':>5} {'nor2':>4} {'inv':>4} {'mux2':>4} {'flop':>4} {'ties':>4} {'taken':>5} "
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
              f"{kinds['flop']:>4} {group['ties']:>4} {group.get('taken', 0):>5} {xs:>14} {ys:>14} {group['area']:>9.1f}")
        total_cells += cells + group["ties"]
        total_area += group["area"]
    print(f"total: {len(groups)} groups, {total_cells} cells, {total_area:.1f} um2, {len(taken)} spares taken")
    for inst in sorted(taken):
        print(f"taken: {inst}")
    if args.changes:
        named = set()
        with open(args.changes) as changes:
            for line in changes:
                words = line.split("#")[0].split()
                for word in words[1:]:
                    spare = SPARE.match(word.split("/")[0])
                    if spare and not spare.group(4) and "/" in word:
                        named.add(word.split("/")[0])
        for inst in sorted(named - taken):
            failures.append(f"{inst} is in the change list but not taken in the layout")
        for inst in sorted(taken - named):
            failures.append(f"{inst} is taken in the layout but not in the change list")
    elif taken:
        failures.append(f"{len(taken)} spares are taken, and no change list names them")
    for failure in failures:
        print(f"spare_cells: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
