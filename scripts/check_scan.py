#!/usr/bin/env python3
"""Scan chain lengths from the flow's logs and the netlists, against what the shift bench saw."""

import argparse
import hashlib
import re
import sys

import scan_chains

FLOW_CHAIN = re.compile(r"^scan: chain scan_in\[(\d+)\] -> scan_out\[(\d+)\], (\d+) cells$")
SHIFTED = re.compile(r"^chain (\d+) length (\d+) (intact|broken.*)$")
FLIP_FLOP = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\S+)")
PLACEMENT_NETLIST = re.compile(r"^wrote (\S+/3_place\.v) sha256=([0-9a-f]{64})\b")
LANES = 4
LANE_CHAINS = 4
CHAINS = 20


def flow_chains(path):
    """Chain lengths that the placement printed, and the placement netlist it wrote with its checksum."""
    chains = {}
    written = None
    with open(path) as log:
        for line in log:
            placed = PLACEMENT_NETLIST.match(line.strip())
            if placed:
                written = placed.groups()
            match = FLOW_CHAIN.match(line.strip())
            if match:
                chain_in, chain_out, cells = map(int, match.groups())
                if chain_in != chain_out:
                    raise SystemExit(f"check-scan: FAIL, {path} joins scan_in[{chain_in}] to scan_out[{chain_out}]")
                chains[chain_in] = cells
    return chains, written


def flip_flops(path):
    """Scan and plain flip-flops, leaving out the spare cells, which stay off the chains."""
    scan = plain = 0
    with open(path) as netlist:
        for line in netlist:
            match = FLIP_FLOP.match(line)
            if match and not match.group(2).startswith("spare_"):
                if match.group(1).startswith("sg13g2_sdf"):
                    scan += 1
                else:
                    plain += 1
    return scan, plain


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--pool-log", required=True)
    parser.add_argument("--lane-log", required=True)
    parser.add_argument("--pool-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    args = parser.parse_args()

    failures = []

    # The chains are stitched at placement, and no later stage changes them. The placement log belongs to the
    # placement netlist whose checksum it printed, and the netlists under test must hold the chains that it lists.
    lane, lane_written = flow_chains(args.lane_log)
    pool, pool_written = flow_chains(args.pool_log)
    for log_path, written in ((args.lane_log, lane_written), (args.pool_log, pool_written)):
        if written is None:
            failures.append(f"{log_path} names no placement netlist with its checksum")
        elif checksum(written[0]) != written[1]:
            failures.append(f"{written[0]} is not the netlist that {log_path} wrote")
    if sorted(lane) != list(range(LANE_CHAINS)):
        failures.append(f"lane log lists chains {sorted(lane)}, not 0 to {LANE_CHAINS - 1}")
    if sorted(pool) != list(range(LANES * LANE_CHAINS, CHAINS)):
        failures.append(f"top log lists chains {sorted(pool)}, not {LANES * LANE_CHAINS} to {CHAINS - 1}")
    expected = {}
    for chain in range(LANES * LANE_CHAINS):
        if chain % LANE_CHAINS in lane:
            expected[chain] = lane[chain % LANE_CHAINS]
    expected.update(pool)

    lane_traced = scan_chains.trace(args.lane_netlist, "decoder_lane", range(LANE_CHAINS))
    pool_traced = scan_chains.trace(args.pool_netlist, "decoder_pool", range(CHAINS), lane_traced, "decoder_lane",
                                    LANE_CHAINS)
    for name, path, traced, listed in (("lane", args.lane_netlist, lane_traced, lane),
                                       ("top", args.pool_netlist, pool_traced, expected)):
        if traced != listed:
            failures.append(f"{path} holds chains {traced}, the placement log lists {listed}")

    # Every flip-flop must be a scan flip-flop on one of the chains
    for name, path, chains in (("lane", args.lane_netlist, lane), ("top", args.pool_netlist, pool)):
        scan, plain = flip_flops(path)
        if plain:
            failures.append(f"{name} netlist has {plain} flip-flops without scan")
        if scan != sum(chains.values()):
            failures.append(f"{name} netlist has {scan} scan flip-flops, its chains {sum(chains.values())}")
        print(f"{name}: {scan} scan flip-flops, {path} sha256 {checksum(path)[:12]}")

    # What came out of the shift
    seen = {}
    passed = False
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("chain "):
                match = SHIFTED.match(line)
                if not match:
                    failures.append(f"unparsed line: {line}")
                    continue
                seen[int(match.group(1))] = (int(match.group(2)), match.group(3))
            elif line == "SCAN PASS":
                passed = True

    rows = []
    for chain in range(CHAINS):
        through = f"lane {chain // LANE_CHAINS}" if chain < LANES * LANE_CHAINS else ("reg_clk" if chain == 19 else "clk")
        length, result = seen.get(chain, (None, "missing"))
        flow = expected.get(chain)
        if result != "intact":
            failures.append(f"chain {chain}: {result}")
        elif length != flow:
            failures.append(f"chain {chain}: {length} flip-flops shifted, the flow stitched {flow}")
        rows.append((str(chain), through, str(flow), str(length), result.split(":")[0]))

    header = ("chain", "through", "stitched", "shifted", "pattern")
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

    if not passed:
        failures.append("the bench did not report a pass")
    for failure in failures:
        print(f"scan: {failure}")
    print("check-scan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
