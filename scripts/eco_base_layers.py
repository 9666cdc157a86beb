# Metal-only ECO check on the GDS: every layer below Metal1 must be unchanged.
# klayout -zz -r eco_base_layers.py -rd before=A.gds -rd after=B.gds -rd top=T -rd report=R -rd threads=N

import sys

import pya

# Metal1 to TopMetal2 and the vias between them, every datatype
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def load(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"eco_base_layers: no cell {top} in {path}")
    return layout, cell


old_layout, old_top = load(before)
new_layout, new_top = load(after)

# Each layer is compared flat, in tiles on several threads
def difference_of(layer, datatype):
    processor = pya.TilingProcessor()
    processor.threads = int(threads)
    processor.tile_size(200.0, 200.0)
    processor.dbu = old_layout.dbu
    for name, layout, cell in (("a", old_layout, old_top), ("b", new_layout, new_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            processor.input(name, pya.Region())
        else:
            processor.input(name, layout, cell.cell_index(), index)
    difference = pya.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, a ^ b)")
    processor.execute(f"layer {layer}/{datatype}")
    return difference


def shape_count(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return 0 if index is None else pya.Region(cell.begin_shapes_rec(index)).count()


layers = {(info.layer, info.datatype) for layout in (old_layout, new_layout) for info in layout.layer_infos()}
lines = []
faults = 0
for layer, datatype in sorted(layers):
    difference = difference_of(layer, datatype)
    kind = "metal" if layer in METAL_LAYERS else "base"
    area = difference.area() * old_layout.dbu ** 2
    lines.append(f"{kind:5} {layer}/{datatype}: {shape_count(old_layout, old_top, layer, datatype)} shapes before, "
                 f"{shape_count(new_layout, new_top, layer, datatype)} after, {difference.count()} differ ({area:.3f} um2)")
    if kind == "base" and not difference.is_empty():
        faults += 1

lines.append(f"verdict {'FAIL' if faults else 'PASS'}: {faults} base layers differ")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
