# GDS of a routed level: its DEF on the kit's layer map, with the cell
# abstracts replaced by the kit's cell layouts.
# klayout -zz -r stream_gds.py -rd design=D.def -rd top=T -rd map=M -rd lefs="L.." -rd gds="G.." -rd out=O

import sys

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
# Only the layers that the map names; anything else would go to the GDS
# without a layer number.
lefdef.read_all_layers = False
lefdef.dbu = 0.001

# The map writes each pin shape both as drawn metal and on the pin datatype
# (2), with its label on 25, so no pin shapes need copying afterwards.
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {design}")

# Cell layouts
# The abstracts become ghost cells, which a read fills. Cells that are
# already drawn are skipped, so the standard cells that a hardened block's
# GDS brings again are not drawn twice. A cell of the same name but another
# extent in a later file stops the stream.
abstracts = {layout.cell(index).name for index in top_cell.called_cells()}
drawn = {}
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        box = cell.bbox()
        if cell.name in drawn and drawn[cell.name][1] != box:
            sys.exit(f"stream_gds: {cell.name} in {path} differs from {drawn[cell.name][0]}")
        drawn.setdefault(cell.name, (path, box))
for name in abstracts & drawn.keys():
    layout.cell(name).clear()
    layout.cell(name).ghost_cell = True
for cell in layout.each_cell():
    if cell.name not in abstracts and cell.name in drawn and cell.bbox() != drawn[cell.name][1]:
        sys.exit(f"stream_gds: {cell.name} of {design} differs from {drawn[cell.name][0]}")
missing = sorted(name for name in abstracts if name not in drawn and not name.startswith("VIA"))
if missing:
    sys.exit(f"stream_gds: no layout for {', '.join(missing)}")

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# The library's unused cells end up as further top cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"stream_gds: {out}, {len(abstracts & drawn.keys())} cell layouts from {gds}")
