#!/usr/bin/env python3
"""Antenna ratios from the stricter deck's report: every marker over the allowed ratio fails."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Cumulative ratio that each rule judges, as the deck names its properties
METAL_RATIOS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1",
                                 "sum_m1_tm2"]))
VIA_RATIOS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((-?[\d.]+),(-?[\d.]+);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--metal-limit", type=float, required=True)
    parser.add_argument("--via-limit", type=float, required=True)
    args = parser.parse_args()

    failures = []
    with open(args.log) as log:
        text = log.read()
    if "Executing rule Ant.i" not in text:
        failures.append(f"{args.log} does not show the deck's last rule")

    root = ElementTree.parse(args.report).getroot()
    categories = {element.findtext("name").strip("'") for element in root.iter("category")
                  if element.findtext("name") is not None}
    expected = {f"Ant.b_{metal}" for metal in METALS} | {f"Ant.d_{via}" for via in VIAS} | {"Ant.a", "Ant.c"}
    missing = sorted(expected - categories)
    if missing:
        failures.append(f"the report has no category {', '.join(missing)}")

    rows = []
    worst = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        where = "?"
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            polygon = POLYGON.match(text)
            if polygon:
                where = f"{float(polygon.group(1)):.1f} {float(polygon.group(2)):.1f}"
        rule, _, layer = category.partition("_")
        if rule == "Ant.b" and layer in METAL_RATIOS:
            ratio, limit = values.get(METAL_RATIOS[layer]), args.metal_limit
        elif rule == "Ant.d" and layer in VIA_RATIOS:
            ratio, limit = values.get(VIA_RATIOS[layer]), args.via_limit
        else:
            ratio, limit = None, None
        if ratio is None:
            failures.append(f"{category} at {where}: a marker without a ratio to judge")
            continue
        worst[category] = max(worst.get(category, 0.0), ratio)
        over = ratio > limit
        rows.append((category, where, ratio, limit, over))
        if over:
            failures.append(f"{category} at {where}: ratio {ratio:.1f} over {limit:g}")

    print(f"{len(rows)} markers at or over the deck's limits")
    for category, where, ratio, limit, over in sorted(rows, key=lambda row: -row[2])[:40]:
        print(f"{category:<16} at {where:>16} um  ratio {ratio:8.1f}  allowed {limit:g}  {'FAIL' if over else 'stands'}")
    for category in sorted(worst):
        print(f"worst {category}: {worst[category]:.1f}")
    for failure in failures[:60]:
        print(f"antenna: {failure}")
    if len(failures) > 60:
        print(f"antenna: {len(failures) - 60} more")
    print("check-antenna: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
