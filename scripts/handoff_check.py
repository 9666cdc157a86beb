#!/usr/bin/env python3
"""Receipt checks of the hand-off views: pins, timing model against flat timing, constraint reads."""

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"FAIL {message}")
    return 1


# Pins of each view, as {name: direction} with bus bits expanded

def lef_view(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"handoff_check: no MACRO {macro} in {path}")
    body = match.group(1)
    pins, supplies, obstructions = {}, {}, set()
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        layers = set(re.findall(r"LAYER (\S+) ;", pin))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), layers)
        else:
            pins[name] = direction.group(1).lower() if direction else "none"
    obs = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    if obs:
        obstructions = set(re.findall(r"LAYER (\S+) ;", obs.group(1)))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    return pins, supplies, obstructions, size


def verilog_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"handoff_check: no module {module} in {path}")
    header = match.group(1).split(");", 1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                              header[1], re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
        if re.search(r"\b(wire|reg)\s", names):
            sys.exit(f"handoff_check: unparsed port declaration in {path}: {names}")
    if not ports:
        sys.exit(f"handoff_check: no port declarations in module {module} of {path}")
    return ports


def liberty_pins(path, cell):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if not start:
        sys.exit(f"handoff_check: no cell {cell} in {path}")
    pins = {}
    for name, body in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)',
                                 text[start.end():], re.M):
        pins[name] = body
    if not pins:
        sys.exit(f"handoff_check: no pins in cell {cell} of {path}")
    return pins


def compare(label, reference, other, errors):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for name in missing[:10]:
        errors.append(f"{label}: pin {name} missing")
    for name in extra[:10]:
        errors.append(f"{label}: pin {name} not in the netlist")
    for name in turned[:10]:
        errors.append(f"{label}: pin {name} is {other[name]}, the netlist says {reference[name]}")
    if len(missing) + len(extra) + len(turned) > 30:
        errors.append(f"{label}: {len(missing)} missing, {len(extra)} extra, {len(turned)} turned in all")


def check_pins(options):
    errors = []
    netlist = verilog_ports(options.netlist, options.cell)
    powered = verilog_ports(options.pg_netlist, options.cell)
    pins, supplies, obstructions, size = lef_view(options.lef, options.cell)
    compare("LEF", netlist, pins, errors)
    for liberty in options.liberty:
        compare(liberty.rsplit("/", 1)[-1], netlist, liberty_pins(liberty, options.cell), errors)

    for name, use in SUPPLIES.items():
        if name not in supplies:
            errors.append(f"LEF: no supply pin {name}")
        elif supplies[name][0] != use:
            errors.append(f"LEF: {name} is USE {supplies[name][0]}, not {use}")
        else:
            for layer in options.supply_layers:
                if layer not in supplies[name][1]:
                    errors.append(f"LEF: supply pin {name} has no shape on {layer}")
        if powered.get(name) != "inout":
            errors.append(f"supply netlist: no inout port {name}")
    for layer in options.obstruction_layers:
        if layer not in obstructions:
            errors.append(f"LEF: no obstruction on {layer}")
    for layer in options.open_layers:
        if layer in obstructions:
            errors.append(f"LEF: obstruction on {layer}, which must stay open")
    if set(powered) - set(netlist) != set(SUPPLIES):
        errors.append("supply netlist: ports other than the netlist's and the supplies")

    for error in errors:
        print(f"FAIL {options.cell}: {error}")
    inputs = sum(1 for direction in netlist.values() if direction == "input")
    outputs = sum(1 for direction in netlist.values() if direction == "output")
    if errors:
        return 1
    print(f"PASS {options.cell}: {len(netlist)} pins ({inputs} in, {outputs} out) equal in netlist, LEF and "
          f"{len(options.liberty)} Liberty files; supplies {' '.join(SUPPLIES)} on "
          f"{', '.join(options.supply_layers) or 'their layers'}; obstructions on {', '.join(sorted(obstructions))}")
    return 0


# Shell netlist that holds the block as its Liberty cell

def write_shell(options):
    ports = verilog_ports(options.netlist, options.cell)
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(stem, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {options.cell}_shell ({', '.join(buses)});"]
    for stem, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{stem};")
    connections = ",\n    ".join(f".{stem}({stem})" for stem in buses)
    lines.append(f"  {options.cell} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


# Timing model against flat timing, port by port

def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"handoff_check: {path}: unparsed line: {line.rstrip()}")
            name, direction, late, early = fields
            slacks[name] = (direction, float(late), float(early))
    if not slacks:
        sys.exit(f"handoff_check: {path} holds no port")
    return slacks


def check_slacks(options):
    flat = read_slacks(options.flat)
    model = read_slacks(options.model)
    errors, compared, worst = [], 0, (0.0, "")
    if set(flat) != set(model):
        errors.append(f"ports differ: {sorted(set(flat) ^ set(model))[:10]}")
    for name in options.skip:
        if name not in flat:
            errors.append(f"{name}, which is to be left out, is no port")
    clocks = sorted(name for name in flat if flat[name][0] == "clock")
    for name in sorted(set(flat) & set(model) - set(options.skip) - set(clocks)):
        for index, side in ((1, "setup"), (2, "hold")):
            ours, theirs = flat[name][index], model[name][index]
            untimed = [abs(value) > 1e9 for value in (ours, theirs)]
            if all(untimed):
                continue
            if any(untimed):
                errors.append(f"{name} {side}: timed on one side only (flat {ours:g}, model {theirs:g})")
                continue
            compared += 1
            gap = theirs - ours
            if abs(gap) > abs(worst[0]):
                worst = (gap, f"{name} {side}")
            if abs(gap) > options.tolerance:
                errors.append(f"{name} {side}: model slack {theirs:.4f} ns, flat {ours:.4f} ns, "
                              f"{gap * 1000:+.1f} ps")
    if compared == 0:
        errors.append("no port is timed on both sides")
    for error in errors[:20]:
        print(f"FAIL {options.label}: {error}")
    if len(errors) > 20:
        print(f"FAIL {options.label}: {len(errors)} ports in all")
    if errors:
        return 1
    print(f"PASS {options.label}: {compared} port slacks agree within {options.tolerance * 1000:.0f} ps, "
          f"largest gap {worst[0] * 1000:+.1f} ps ({worst[1]}); clock ports {' '.join(clocks)} and "
          f"{' '.join(options.skip) or 'no other port'} left out")
    return 0


# Warnings and errors while a constraints file is read

def check_read(options):
    with open(options.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("sdc read: begin")
        end = lines.index("sdc read: end")
    except ValueError:
        return fail(f"{options.label}: the session did not finish reading the constraints ({options.log})")
    found = [line for line in lines[start + 1:end] if re.search(r"warning|error", line, re.I)]
    for line in found[:10]:
        print(f"FAIL {options.label}: {line}")
    if found:
        return 1
    summary = [line for line in lines[end + 1:] if line.startswith("sdc read:")]
    print(f"PASS {options.label}: read with no warning and no error; {' '.join(s[10:] for s in summary)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--cell", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--pg-netlist", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--liberty", action="append", default=[])
    pins.add_argument("--supply-layers", nargs="*", default=[])
    pins.add_argument("--obstruction-layers", nargs="*", default=[])
    pins.add_argument("--open-layers", nargs="*", default=[])

    shell = commands.add_parser("shell")
    shell.add_argument("--cell", required=True)
    shell.add_argument("--netlist", required=True)
    shell.add_argument("--output", required=True)

    slacks = commands.add_parser("slacks")
    slacks.add_argument("--label", required=True)
    slacks.add_argument("--flat", required=True)
    slacks.add_argument("--model", required=True)
    slacks.add_argument("--tolerance", type=float, required=True)
    slacks.add_argument("--skip", nargs="*", default=[])

    read = commands.add_parser("read")
    read.add_argument("--label", required=True)
    read.add_argument("--log", required=True)

    options = parser.parse_args()
    handlers = {"pins": check_pins, "shell": write_shell, "slacks": check_slacks, "read": check_read}
    sys.exit(handlers[options.command](options))


if __name__ == "__main__":
    main()
