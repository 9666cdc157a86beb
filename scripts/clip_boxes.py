# Clips of a top's GDS around each instance of a hardened cell, one GDS each
# klayout -zz -r clip_boxes.py -rd gds=TOP.gds -rd top=T -rd layout_def=TOP.def -rd cell=C -rd size="W H"
#     -rd margin=M -rd out=DIR

import os
import re
import sys

import pya

width, height = (float(value) for value in size.split())
margin = float(margin)
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = None
boxes = []
with open(layout_def) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match and match.group(2) == cell:
            x, y = float(match.group(3)) / units, float(match.group(4)) / units
            boxes.append((match.group(1), x, y))
if not boxes:
    sys.exit(f"clip_boxes: no instance of {cell} in the DEF")

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"clip_boxes: no cell {top} in {gds}")
os.makedirs(out, exist_ok=True)
for name, x, y in boxes:
    box = pya.DBox(x - margin, y - margin, x + width + margin, y + height + margin)
    clip = layout.clip(top_cell.cell_index(), box)
    layout.rename_cell(clip, f"clip_{name}")
    options = pya.SaveLayoutOptions()
    options.select_cell(clip)
    path = os.path.join(out, f"{name}.gds")
    layout.write(path, options)
    print(f"clip_boxes: {path}, {name} at {x:.3f} {y:.3f} with {margin} um around it")
