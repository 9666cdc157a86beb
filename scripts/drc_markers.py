#!/usr/bin/env python3
"""Markers of KLayout DRC reports, listed by rule and place.

With --boxes, each marker is also named by the lane instance whose box holds
it, from the top's DEF. With --fail-on-any, a marker fails the run, and so do
a report without rule categories and a log that lacks the deck's last line.
With --inside-only as well, only markers inside a box fail; the others are
listed, since they lie in the margin of a clip around the box.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

POLYGON = re.compile(r"^(?:polygon|box|edge-pair|edge): \(?\(?(-?[\d.]+),(-?[\d.]+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def lane_boxes(def_path, cell, width, height):
    boxes = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(2) == cell:
                if units is None:
                    sys.exit(f"drc_markers: {def_path} has no UNITS line before its components")
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                boxes.append((match.group(1), x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"drc_markers: no instance of {cell} in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--log", action="append", default=[], help="deck log that must hold --last-line")
    parser.add_argument("--last-line", default="completed in")
    parser.add_argument("--boxes", help="top DEF whose hardened instances name the markers inside them")
    parser.add_argument("--cell", default="decoder_lane")
    parser.add_argument("--size", nargs=2, type=float, default=[588.96, 593.46])
    parser.add_argument("--fail-on-any", action="store_true")
    parser.add_argument("--inside-only", action="store_true")
    args = parser.parse_args()

    failures = []
    for path in args.log:
        with open(path, errors="replace") as handle:
            if args.last_line not in handle.read():
                failures.append(f"{path} lacks the deck's last line ('{args.last_line}')")

    boxes = lane_boxes(args.boxes, args.cell, *args.size) if args.boxes else []
    if args.inside_only and not boxes:
        sys.exit("drc_markers: --inside-only needs --boxes")
    count = 0
    judged = 0
    for path in args.reports:
        root = ElementTree.parse(path).getroot()
        categories = [element for element in root.iter("category") if element.findtext("name")]
        if args.fail_on_any and not categories:
            failures.append(f"{path} holds no rule category, so the deck did not run its rules")
        for item in root.iter("item"):
            count += 1
            rule = (item.findtext("category") or "?").strip("'")
            where = "?"
            for value in item.iter("value"):
                match = POLYGON.match((value.text or "").strip())
                if match:
                    where = (float(match.group(1)), float(match.group(2)))
                    break
            inside = "top"
            if where != "?":
                for name, x0, y0, x1, y1 in boxes:
                    if x0 <= where[0] <= x1 and y0 <= where[1] <= y1:
                        inside = name
                place = f"{where[0]:.3f} {where[1]:.3f}"
            else:
                place = "?"
            if not args.inside_only or inside != "top":
                judged += 1
                print(f"{path}: {rule} at {place} ({inside})")
            else:
                print(f"{path}: {rule} at {place} (outside every box, not judged)")
    print(f"drc_markers: {count} markers in {len(args.reports)} reports, {judged} judged")
    if args.fail_on_any and judged:
        failures.append(f"{judged} markers")
    for failure in failures:
        print(f"drc_markers: FAIL {failure}")
    return 1 if failures else 0


sys.exit(main())
