#!/usr/bin/env python3
"""Check that a hand-off GDS holds the named cells, each placed and with shapes of its own."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    errors = []
    if tops != [options.top]:
        errors.append(f"top cells {tops}, not {options.top}")
    top = layout.cell(options.top)
    placed = {}
    if top is not None:
        for index in top.each_child_cell():
            placed[layout.cell(index).name] = 0
        for instance in top.each_inst():
            placed[instance.cell.name] = placed.get(instance.cell.name, 0) + max(1, instance.size())
    for name in options.cells:
        cell = layout.cell(name)
        if cell is None:
            errors.append(f"no cell {name}")
        elif not placed.get(name):
            errors.append(f"{name} is not placed in {options.top}")
        elif cell.bbox().empty() or all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            errors.append(f"{name} has no shapes of its own")
    for error in errors:
        print(f"FAIL {options.gds}: {error}")
    if errors:
        sys.exit(1)
    counts = ", ".join(f"{name} x{placed[name]}" for name in options.cells)
    print(f"PASS {options.gds}: top {options.top}{', ' + counts if counts else ''}")


if __name__ == "__main__":
    main()
