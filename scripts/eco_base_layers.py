# Metal-only ECO check on the GDS: every layer below Metal1 must be unchanged.
# klayout -zz -r eco_base_layers.py -rd before=A.gds -rd after=B.gds -rd top=T -rd report=R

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

layers = {(info.layer, info.datatype) for layout in (old_layout, new_layout) for info in layout.layer_infos()}
lines = []
faults = 0
for layer, datatype in sorted(layers):
    regions = []
    for layout, cell in ((old_layout, old_top), (new_layout, new_top)):
        index = layout.find_layer(layer, datatype)
        region = pya.Region()
        if index is not None:
            region = pya.Region(cell.begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    kind = "metal" if layer in METAL_LAYERS else "base"
    area = difference.area() * old_layout.dbu ** 2
    lines.append(f"{kind:5} {layer}/{datatype}: {regions[0].count()} shapes before, "
                 f"{regions[1].count()} after, {difference.count()} differ ({area:.3f} um2)")
    if kind == "base" and not difference.is_empty():
        faults += 1

lines.append(f"verdict {'FAIL' if faults else 'PASS'}: {faults} base layers differ")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
