"""Hold cells of a layout by the stage that added them and the group they serve.

    python3 hold_cell_groups.py 4_cts=CELLS.tsv ... 7_eco=CELLS.tsv
"""

import re
import sys

HEADER = ["cell", "master", "capture", "capture_pins", "through", "driver", "launch"]
CLASSES = ["sram", "lane", "register", "port"]
SOURCES = CLASSES + ["constant"]
THROUGH = ["buffers", "logic"]


def fail(message):
    sys.exit(f"hold_cell_groups: {message}")


def split_groups(text, classes, where):
    groups = []
    for group in text.split(","):
        kind, _, unit = group.partition(":")
        if kind not in classes or (kind != "constant" and not unit):
            fail(f"{where}: no known group in '{group}'")
        groups.append((kind, unit))
    return groups


def read_cells(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number}"
            if len(fields) != len(HEADER):
                fail(f"{where}: {len(fields)} fields, not {len(HEADER)}")
            cell = dict(zip(HEADER, fields))
            if not re.fullmatch(r"hold\d+", cell["cell"]):
                fail(f"{where}: {cell['cell']} is no hold cell")
            if cell["through"] not in THROUGH:
                fail(f"{where}: through '{cell['through']}'")
            cell["capture"] = split_groups(cell["capture"], CLASSES, where)
            if cell["driver"] != "logic":
                split_groups(cell["driver"], SOURCES, where)
            cell["launch"] = split_groups(cell["launch"], SOURCES, where)
            cells[cell["cell"]] = cell
    return cells


# Instances of a kind fold into one group: g_lane[2] and u_bank3 count as
# g_lane[*] and u_bank*
def fold(unit):
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    return re.sub(r"(?<=[a-z_])\d+(?=\.|/|$)", "*", unit)


def capture_group(cell):
    names = sorted({f"{kind} {fold(unit)}" for kind, unit in cell["capture"]})
    return names[0] if len(names) == 1 else "mixed " + " + ".join(names)


def capture_class(cell):
    kinds = sorted({kind for kind, _ in cell["capture"]})
    return kinds[0] if len(kinds) == 1 else "+".join(kinds)


def launch_group(cell):
    if cell["driver"] != "logic":
        kind, _, unit = cell["driver"].partition(":")
        return f"{kind} {fold(unit)}".strip()
    kinds = sorted({kind for kind, _ in cell["launch"]})
    return "logic from " + "+".join(kinds)


def table(title, rows, columns, counts):
    width = max([len(title)] + [len(row) for row in rows]) + 2
    sizes = [max(10, len(column) + 2) for column in columns]
    print(f"{title:<{width}}" + "".join(f"{column:>{size}}" for column, size in zip(columns, sizes)))
    for row in rows:
        print(f"{row:<{width}}" + "".join(f"{counts.get((row, column), 0):>{size}}" for column, size in zip(columns, sizes)))
    print()


def main():
    stages = []
    for argument in sys.argv[1:]:
        stage, _, path = argument.partition("=")
        if not path:
            fail(f"'{argument}' is not STAGE=FILE")
        stages.append((stage, read_cells(path)))
    if not stages:
        fail("no stages given")
    names = [stage for stage, _ in stages]
    layout = stages[-1][1]

    # Cells by stage
    print(f"{'stage':<12}{'present':>10}{'added':>10}{'removed':>10}")
    before = {}
    for stage, cells in stages:
        added = len(cells.keys() - before.keys())
        removed = len(before.keys() - cells.keys())
        print(f"{stage:<12}{len(cells):>10}{added:>10}{removed:>10}")
        before = cells
    print()

    # Stage that added each cell of the layout
    # A name missing from a stage between is taken as given anew after it.
    origin = {}
    for name in layout:
        index = len(stages) - 1
        while index > 0 and name in stages[index - 1][1]:
            index -= 1
        origin[name] = names[index]

    # Groups at the stage that added a cell and at the last
    changed = 0
    for name, cell in layout.items():
        first = stages[names.index(origin[name])][1][name]
        if capture_group(first) != capture_group(cell):
            changed += 1
    print(f"cells whose capture group differs between the stage that added them and {names[-1]}: {changed}\n")

    # Groups by the stage that added them
    columns = names + ["total"]
    groupings = [
        ("capture class", capture_class),
        ("capture group", capture_group),
        ("launch", launch_group),
    ]
    for title, key in groupings:
        counts = {}
        for name, cell in layout.items():
            for column in (origin[name], "total"):
                counts[(key(cell), column)] = counts.get((key(cell), column), 0) + 1
        rows = sorted({row for row, _ in counts})
        table(title, rows, columns, counts)

    # Launch against capture
    counts = {}
    for cell in layout.values():
        for column in (capture_class(cell), "total"):
            for row in (launch_group(cell), f"through {cell['through']}"):
                counts[(row, column)] = counts.get((row, column), 0) + 1
    classes = sorted({capture_class(cell) for cell in layout.values()})
    rows = sorted({row for row, _ in counts if not row.startswith("through")})
    table("launch by capture class", rows + ["through buffers", "through logic"], classes + ["total"], counts)


main()
