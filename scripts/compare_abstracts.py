"""Compare two abstracts of one block: outline, pin names, directions and pin shapes.

    python3 compare_abstracts.py REFERENCE.lef NEW.lef

Antenna figures are left out, since they follow the wiring behind a pin.
Exits 1 on any difference, and on a file with no SIZE or no pin.
"""

import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_abstracts: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        ports = "".join(re.findall(r"\bPORT\b(.*?)\bEND\b", body, re.S))
        head = re.findall(r"(DIRECTION\s+\S+|USE\s+\S+)", body)
        shapes = re.findall(r"(LAYER\s+\S+|RECT\s+[^;]+|POLYGON\s+[^;]+)", ports)
        pins[match.group(1)] = tuple(" ".join(item.split()) for item in head + shapes)
    if not pins:
        sys.exit(f"compare_abstracts: no pin in {path}")
    return " ".join(size.group(1).split()), pins


def main():
    reference_size, reference = read_abstract(sys.argv[1])
    new_size, new = read_abstract(sys.argv[2])
    missing = sorted(set(reference) - set(new))
    added = sorted(set(new) - set(reference))
    changed = sorted(pin for pin in set(reference) & set(new) if reference[pin] != new[pin])
    print(f"outline {reference_size} against {new_size}")
    print(f"pins {len(reference)} against {len(new)}: {len(missing)} missing, {len(added)} added, "
          f"{len(changed)} with other shapes")
    for label, names in (("missing", missing), ("added", added), ("changed", changed)):
        if names:
            print(f"  {label}: {' '.join(names[:10])}{' ...' if len(names) > 10 else ''}")
    if reference_size != new_size or missing or added or changed:
        print("compare_abstracts: FAIL")
        sys.exit(1)
    print("compare_abstracts: PASS")


if __name__ == "__main__":
    main()
