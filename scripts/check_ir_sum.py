#!/usr/bin/env python3
"""Static IR drop of the lane and the top added up, against the 3% per rail"""

import json
import sys

LIMIT_PCT = 3.0


def drop(path):
    with open(path) as handle:
        report = json.load(handle)
    # A run left open by an item of the pending list still measured its drop;
    # its own ir check must have passed either way
    if report.get('verdict') not in ('PASS', 'OPEN'):
        sys.exit(f'ir sum: {path} says {report.get("verdict")}, not PASS or OPEN')
    status = report.get('checks', {}).get('ir', {}).get('status')
    if status != 'pass':
        sys.exit(f'ir sum: {path} has its ir check {status}, not pass')
    value = report.get('figures', {}).get('ir_drop_pct')
    if value is None:
        sys.exit(f'ir sum: {path} has no ir_drop_pct')
    return float(value)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: check_ir_sum.py LANE_REPORT TOP_REPORT')
    lane = drop(sys.argv[1])
    top = drop(sys.argv[2])
    total = lane + top
    print(f'ir sum: lane {lane:.3f}% + top {top:.3f}% = {total:.3f}% (limit {LIMIT_PCT}% per rail)')
    if total > LIMIT_PCT:
        sys.exit('ir sum: FAIL')
    print('ir sum: PASS')


if __name__ == '__main__':
    main()
