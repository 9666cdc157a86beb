"""Cell area of a level by class, from its floorplan and final cell lists.

The floorplan holds synthesis's netlist after the scan swap, which counts
as logic at its synthesized size. Its cells that the final database no
longer holds count as taken out, a change of size as resizing, and cells
that the later stages add by the names that each stage gives them.

    python3 cell_area_classes.py FLOORPLAN.tsv FINAL.tsv
"""

import re
import sys

CLASSES = [
    ("logic", "synthesis netlist after the scan swap"),
    ("resizing", "resizing by the repair"),
    ("removed", "synthesis cells that the repair took out"),
    ("rebuilt", "logic rebuilt by the repair"),
    ("port", "port buffers"),
    ("repair", "repair buffers"),
    ("hold", "hold cells"),
    ("clock", "clock tree"),
    ("spare", "spare cells and their tie cells"),
    ("scan", "scan output buffers"),
    ("tie", "other tie cells"),
    ("diode", "antenna diodes"),
]

NEW_CELLS = [
    (r"(input|output)\d+$", "port"),
    (r"spare_", "spare"),
    (r"hold\d", "hold"),
    (r"(clkbuf|clkload)_", "clock"),
    (r".+_(tap|branch|delay)\d*$", "clock"),
    (r"scan_out_buffer_", "scan"),
    (r"remap", "rebuilt"),
    (r"(rebuffer|split|wire|max_cap|max_length|fanout|load_slew)\d", "repair"),
    (r"ANTENNA", "diode"),
]


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, master, area = line.rstrip("\n").split("\t")
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            cells[name] = (master, float(area))
    if not cells:
        sys.exit(f"cell_area_classes: no cells in {path}")
    return cells


def new_cell_class(name, master):
    for pattern, kind in NEW_CELLS:
        if re.match(pattern, name):
            return kind
    if "tie" in master:
        return "tie"
    if "antenna" in master:
        return "diode"
    sys.exit(f"cell_area_classes: no class for {name} ({master})")


def main():
    floorplan = read_cells(sys.argv[1])
    final = read_cells(sys.argv[2])
    totals = {kind: [0, 0.0] for kind, _ in CLASSES}
    for name, (master, area) in floorplan.items():
        totals["logic"][0] += 1
        totals["logic"][1] += area
        if name in final:
            change = final[name][1] - area
            if change:
                totals["resizing"][0] += 1
                totals["resizing"][1] += change
        else:
            totals["removed"][0] += 1
            totals["removed"][1] -= area
    for name, (master, area) in final.items():
        if name not in floorplan:
            kind = new_cell_class(name, master)
            totals[kind][0] += 1
            totals[kind][1] += area
    final_area = sum(area for _, area in final.values())
    for kind, label in CLASSES:
        count, area = totals[kind]
        print(f"{label:48s} {count:6d} {area:11.1f}")
    print(f"{'final cell area':48s} {len(final):6d} {final_area:11.1f}")
    if abs(sum(area for _, area in totals.values()) - final_area) > 0.5:
        sys.exit("cell_area_classes: the classes do not add up to the final area")


main()
