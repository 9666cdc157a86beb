#!/usr/bin/env python3
"""Scan chain lengths traced through a layout netlist, from each scan_in port to its scan_out port."""

import re
import sys

STATEMENT_END = re.compile(r";\s*$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
PORT_DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+?)\s*;\s*$", re.S)
# Cells that pass the chain on from A, buffers to X and inverters to Y
PASS_CELLS = {"X": re.compile(r"^sg13g2_(buf|dlygate)\w*$"), "Y": re.compile(r"^sg13g2_inv_\w*$")}
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_LO", "L_HI", "GCLK", "Z"}


def net_list(text):
    """Nets of a pin connection, most significant bit first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        body = text[1:text.rindex("}")]
        return [part.strip() for part in body.split(",")]
    return [text]


def pins_of(body):
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return pins
        depth, start = 1, match.end()
        index = start
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = net_list(body[start:index - 1])
        position = index


def read_netlist(path, top):
    """Instances of the top module as (master, name, {pin: [nets]}), and its ports' widths."""
    instances, ports = [], {}
    inside = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if line.strip().startswith("endmodule"):
                break
            statement += line
            if not STATEMENT_END.search(line):
                continue
            text, statement = statement, ""
            declaration = PORT_DECLARATION.match(text)
            if declaration:
                if declaration.group(1) in ("input", "output"):
                    width = int(declaration.group(3)) - int(declaration.group(4)) + 1 if declaration.group(2) else 1
                    for name in declaration.group(5).split(","):
                        ports[name.strip()] = width
                continue
            match = INSTANCE.match(text)
            if match and match.group(1) not in ("assign",):
                instances.append((match.group(1), match.group(2), pins_of(match.group(3))))
    if not inside:
        raise SystemExit(f"scan_chains: no module {top} in {path}")
    return instances, ports


def bit_nets(pins, pin, width):
    nets = pins.get(pin, [])
    if len(nets) == 1 and width > 1:
        return [f"{nets[0]}[{bit}]" for bit in range(width)]
    return list(reversed(nets))


def trace(path, top, chains, block_lengths=None, block_master=None, block_chains=0):
    """Cells on each chain, a hardened block's chain counted with its own length."""
    instances, ports = read_netlist(path, top)
    loads = {}
    drivers = {}
    for master, name, pins in instances:
        if master == block_master:
            for bit, net in enumerate(bit_nets(pins, "scan_in", block_chains)):
                loads.setdefault(net.strip(), []).append((master, name, f"scan_in[{bit}]"))
            for bit, net in enumerate(bit_nets(pins, "scan_out", block_chains)):
                drivers[(name, f"scan_out[{bit}]")] = net.strip()
            continue
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[(name, pin)] = net.strip()
                else:
                    loads.setdefault(net.strip(), []).append((master, name, pin))

    def next_hops(net, end, seen_nets):
        found = []
        if net == end:
            return found, True
        for master, name, pin in loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((master, name, pin))
            elif master == block_master and pin.startswith("scan_in"):
                found.append((master, name, pin))
            elif pin == "A" and any(cell.match(master) for cell in PASS_CELLS.values()):
                out = drivers.get((name, "X" if PASS_CELLS["X"].match(master) else "Y"))
                if out and out not in seen_nets:
                    seen_nets.add(out)
                    more, reached = next_hops(out, end, seen_nets)
                    found += more
                    if reached:
                        return found, True
        return found, False

    lengths = {}
    for chain in chains:
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        cells = 0
        visited = set()
        while True:
            found, reached = next_hops(net, end, {net})
            if reached and not found:
                lengths[chain] = cells
                break
            if len(found) != 1:
                raise SystemExit(f"scan_chains: chain {chain} of {path} breaks after {cells} cells "
                                 f"({len(found)} chain inputs follow)")
            master, name, pin = found[0]
            if (name, pin) in visited:
                raise SystemExit(f"scan_chains: chain {chain} of {path} loops at {name}")
            visited.add((name, pin))
            if pin == "SCD":
                cells += 1
                net = drivers.get((name, "Q"))
            else:
                cells += block_lengths[int(pin[len("scan_in["):-1])]
                net = drivers.get((name, pin.replace("scan_in", "scan_out")))
            if net is None:
                raise SystemExit(f"scan_chains: chain {chain} of {path} ends at {name}, whose output is open")
    return lengths


if __name__ == "__main__":
    netlist, top, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    for chain, cells in trace(netlist, top, range(count)).items():
        print(f"chain {chain}: {cells} cells")
