"""Metal-only ECO check: its DEF against the DEF it started from."""

import argparse
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|GROUPS|REGIONS)\b")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--touched", required=True, help="nets that the ECO edited, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()

    with open(options.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    if not touched:
        sys.exit(f"eco_compare: {options.touched} names no net")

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

    old_nets = {name: split_net(text) for name, text in entries(before["NETS"], options.before, "NETS").items()}
    new_nets = {name: split_net(text) for name, text in entries(after["NETS"], options.after, "NETS").items()}
    removed = sorted(old_nets.keys() - new_nets.keys())
    added = sorted(new_nets.keys() - old_nets.keys())
    common = old_nets.keys() & new_nets.keys()
    repinned = sorted(name for name in common if old_nets[name][0] != new_nets[name][0])
    rewired = sorted(name for name in common if old_nets[name][1] != new_nets[name][1])

    for name in added + removed + repinned:
        if name not in touched:
            faults.append(f"net {name} was added, removed or changed its pins, but is not on the touched list")
    for name in sorted(touched & new_nets.keys()):
        if name not in added and name not in rewired:
            faults.append(f"touched net {name} kept its old wiring")

    others = [name for name in rewired if name not in touched]
    report.append(f"nets         {len(old_nets)} before, {len(new_nets)} after")
    report.append(f"added        {' '.join(added) or '-'}")
    report.append(f"removed      {' '.join(removed) or '-'}")
    report.append(f"new pins     {' '.join(repinned) or '-'}")
    report.append(f"rerouted     {' '.join(sorted(set(rewired) & touched)) or '-'}")
    report.append(f"other nets rerouted by the router: {len(others)} {' '.join(others[:40])}")
    report.append(f"verdict      {'FAIL' if faults else 'PASS'}")
    report.extend(f"fault        {fault}" for fault in faults)

    text = "\n".join(report) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
