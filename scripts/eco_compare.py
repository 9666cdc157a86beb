"""Metal-only ECO check: its DEF against the DEF it started from."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|GROUPS|REGIONS)\b")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def read_def(path):
    header = []
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if current is None:
                match = SECTION.match(line)
                if match:
                    current = match.group(1)
                    sections[current] = []
                elif not line.startswith("END DESIGN"):
                    header.append(line)
            elif line.startswith("END " + current):
                current = None
            else:
                sections[current].append(line)
    if current is not None:
        sys.exit(f"eco_compare: {path} ends inside its {current} section")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            sys.exit(f"eco_compare: {path} has no {name} section")
    return header, sections


def entries(lines, path, section):
    """Entries of a section by name, each as its text joined on one line."""
    found = {}
    name = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            if name in found:
                sys.exit(f"eco_compare: {path}: {name} twice in {section}")
            found[name] = [text]
        elif name is None:
            sys.exit(f"eco_compare: {path}: cannot read '{text}' in {section}")
        else:
            found[name].append(text)
    return {key: " ".join(value) for key, value in found.items()}


def split_net(text):
    """Pins and wiring of one net entry."""
    body = text.rstrip(" ;")
    head, _, rest = body.partition(" + ")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins, rest


def via_layers(lef_path, def_vias):
    """Layers of each via, from the technology LEF and the DEF's own vias."""
    layers = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if name is None and keyword == "VIA" and len(words) > 1:
                name = words[1]
                layers[name] = []
            elif name is not None and keyword == "END" and words[1:2] == [name]:
                name = None
            elif name is not None and keyword == "LAYER" and len(words) > 1:
                layers[name].append(words[1].rstrip(";"))
    for text in def_vias:
        match = re.search(r"^\s*-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if match:
            layers[match.group(1)] = list(match.group(2, 3, 4))
        else:
            match = re.search(r"^\s*-\s+(\S+)", text)
            if match:
                layers[match.group(1)] = sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text)))
    return layers


def shapes_of(name, wiring, vias):
    """Wire of one net as shapes by layer: merged wire runs, patches and vias.

    Runs are merged along their track, so that a wire cut in two where a
    branch joins reads the same as before."""
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    runs = defaultdict(list)
    shapes = defaultdict(set)
    index = 0
    layer = None
    point = None
    taper = False
    in_route = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            in_route = index + 1 < len(tokens) and tokens[index + 1] in ROUTE_STARTS
            index += 1
            continue
        if not in_route:
            index += 1
            continue
        if token in ROUTE_STARTS:
            layer = tokens[index + 1]
            point = None
            taper = False
            index += 2
        elif token == "TAPER":
            taper = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            extension = values[2] if len(values) > 2 else None
            if point is not None:
                if extension is not None or point[2] is not None:
                    shapes[layer].add(("path", point, (x, y, extension), taper))
                elif point[1] == y and point[0] != x:
                    runs[(layer, "x", y, taper)].append((min(point[0], x), max(point[0], x)))
                elif point[0] == x and point[1] != y:
                    runs[(layer, "y", x, taper)].append((min(point[1], y), max(point[1], y)))
                elif point[:2] != (x, y):
                    shapes[layer].add(("path", point, (x, y, extension), taper))
            point = (x, y, extension)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            shapes[layer].add(("rect", point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            point = None
            index = close + 1
        else:
            if token not in vias:
                sys.exit(f"eco_compare: net {name}: via {token} is in neither the LEF nor the DEF")
            for via_layer in vias[token]:
                shapes[via_layer].add(("via", token, point[0], point[1]))
            other = [via_layer for via_layer in vias[token][::2] if via_layer != layer]
            layer = other[-1] if other else layer
            index += 1
    for (run_layer, axis, track, run_taper), spans in runs.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            shapes[run_layer].add(("run", axis, track, run_taper, low, high))
            low, high = start, end
    return {key: frozenset(value) for key, value in shapes.items()}


def covered(old, new):
    """Shapes of old that new does not hold or run over."""
    runs = defaultdict(list)
    for shape in new:
        if shape[0] == "run":
            runs[shape[1:4]].append(shape[4:])
    missing = []
    for shape in old:
        if shape in new:
            continue
        if shape[0] == "run" and any(low <= shape[4] and shape[5] <= high for low, high in runs[shape[1:4]]):
            continue
        missing.append(shape)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--touched", required=True, help="nets that the ECO edited, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--held", required=True, help="layers whose shapes must not change, by LEF name")
    parser.add_argument("--upper", required=True, help="nets that may change on the held layers, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()

    with open(options.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if not touched:
        sys.exit(f"eco_compare: {options.touched} names no net")
    held = options.held.split()
    if not held:
        sys.exit("eco_compare: no held layer given")
    with open(options.upper) as handle:
        upper = {line.strip() for line in handle if line.strip()}

    header_before, before = read_def(options.before)
    header_after, after = read_def(options.after)
    faults = []
    report = []

    if header_before != header_after:
        faults.append("die, rows or tracks differ")

    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
        old = entries(before.get(section, []), options.before, section)
        new = entries(after.get(section, []), options.after, section)
        gone = sorted(old.keys() - new.keys())
        added = sorted(new.keys() - old.keys())
        changed = sorted(name for name in old.keys() & new.keys() if old[name] != new[name])
        for label, names in (("removed", gone), ("added", added), ("changed", changed)):
            if names:
                faults.append(f"{section.lower()} {label}: {len(names)}, such as {', '.join(names[:5])}")
        report.append(f"{section.lower():12} {len(old)} before, {len(new)} after, "
                      f"{len(gone) + len(added) + len(changed)} differ")

    def_vias = [*entries(before.get("VIAS", []), options.before, "VIAS").values(),
                *entries(after.get("VIAS", []), options.after, "VIAS").values()]
    vias = via_layers(options.lef, def_vias)
    known_layers = {layer for layers in vias.values() for layer in layers}
    unknown = [layer for layer in held if layer not in known_layers]
    if unknown:
        sys.exit(f"eco_compare: held layers {' '.join(unknown)} are on no via of the LEF")

    old_nets = {name: split_net(text) for name, text in entries(before["NETS"], options.before, "NETS").items()}
    new_nets = {name: split_net(text) for name, text in entries(after["NETS"], options.after, "NETS").items()}
    removed = sorted(old_nets.keys() - new_nets.keys())
    added = sorted(new_nets.keys() - old_nets.keys())
    common = old_nets.keys() & new_nets.keys()
    repinned = sorted(name for name in common if old_nets[name][0] != new_nets[name][0])
    rewritten = [name for name in old_nets.keys() | new_nets.keys()
                 if name not in common or old_nets[name][1] != new_nets[name][1]]
    old_shapes = {name: shapes_of(name, old_nets[name][1], vias) for name in rewritten if name in old_nets}
    new_shapes = {name: shapes_of(name, new_nets[name][1], vias) for name in rewritten if name in new_nets}

    # Wiring by net and layer
    changes = {}
    for name in sorted(rewritten):
        old = old_shapes.get(name, {})
        new = new_shapes.get(name, {})
        layers = {}
        for layer in sorted(old.keys() | new.keys()):
            gone = len(old.get(layer, frozenset()) - new.get(layer, frozenset()))
            gained = len(new.get(layer, frozenset()) - old.get(layer, frozenset()))
            if gone or gained:
                layers[layer] = (gained, gone)
        if layers:
            changes[name] = layers
    rewired = sorted(name for name in changes if name in common)

    for name in added + removed + repinned:
        if name not in touched:
            faults.append(f"net {name} was added, removed or changed its pins, but is not on the touched list")
    for name in sorted(touched & new_nets.keys()):
        if name not in added and name not in changes:
            faults.append(f"touched net {name} kept its old wiring")
    others = [name for name in rewired if name not in touched]
    if others:
        faults.append(f"{len(others)} nets off the touched list changed their wiring: {' '.join(others[:20])}")

    # A net that gains pins and loses none keeps all its released wire
    gainers = sorted(name for name in repinned if old_nets[name][0] < new_nets[name][0])
    for name in gainers:
        missing = [(layer, shape) for layer, shapes in old_shapes.get(name, {}).items()
                   for shape in covered(shapes, new_shapes.get(name, {}).get(layer, frozenset()))]
        if missing:
            layers = sorted({layer for layer, _ in missing})
            faults.append(f"net {name} only gained pins but lost released wire on {' '.join(layers)}")

    # Held layers, by shape and whatever net holds it
    held_report = []
    for layer in held:
        old = Counter(shape for name in old_shapes for shape in old_shapes[name].get(layer, ()))
        new = Counter(shape for name in new_shapes for shape in new_shapes[name].get(layer, ()))
        differ = (old - new) + (new - old)
        owners = sorted({name for shapes in (old_shapes, new_shapes) for name in shapes
                         if differ.keys() & shapes[name].get(layer, frozenset())})
        held_report.append(f"held {layer:10} {sum(differ.values())} shapes differ"
                           + (f", nets {' '.join(owners)}" if owners else ""))
        blamed = [name for name in owners if name not in upper]
        if blamed:
            faults.append(f"{layer} changed on nets {' '.join(blamed)}")

    report.append(f"nets         {len(old_nets)} before, {len(new_nets)} after")
    report.append(f"added        {' '.join(added) or '-'}")
    report.append(f"removed      {' '.join(removed) or '-'}")
    report.append(f"new pins     {' '.join(repinned) or '-'}")
    report.append(f"gained only  {' '.join(gainers) or '-'}")
    report.append(f"upper        {' '.join(sorted(upper)) or '-'}")
    report.append(f"wiring changed on {len(changes)} nets (shapes gained/lost by layer):")
    for name, layers in changes.items():
        text = " ".join(f"{layer} +{gained}/-{gone}" for layer, (gained, gone) in layers.items())
        report.append(f"  {name:40} {text}")
    report.extend(held_report)
    report.append(f"verdict      {'FAIL' if faults else 'PASS'}")
    report.extend(f"fault        {fault}" for fault in faults)

    text = "\n".join(report) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
