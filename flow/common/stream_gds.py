# GDS of a routed DEF, with each standard cell's own layout merged in
# klayout -zz -r stream_gds.py -rd design=DEF -rd gds_out=GDS -rd lyt=LYT
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cell_gds="CELLS.gds ..." -rd black_boxes="MACRO ..."
#   [-rd blocks="BLOCK.gds ..."]
import re
import sys

import pya

lef_files = lefs.split()
cell_libraries = cell_gds.split()
empty_allowed = set(black_boxes.split())

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# Absolute LEF paths: the technology's own are relative to the DEF's folder,
# and a DEF streamed from elsewhere would lose its vias.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cell views
# The DEF reader draws each cell from its LEF. Those views are emptied and the
# library layouts read over them, so the GDS holds the kit's own cells. Vias
# keep what the DEF reader made of them.
macros = set()
for path in lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
placed = [layout.cell(index) for index in top.each_child_cell()]
placed = [cell for cell in placed if cell.name in macros]
for cell in placed:
    cell.clear()
for library in cell_libraries:
    layout.read(library)

# Hardened blocks
# A block's GDS holds its own copies of the kit cells and its own via cells.
# Its top cell replaces the empty view, and its kit cells give way to the
# ones already read; its other cells are renamed first, so that a via cell of
# the block never replaces one of this level's of the same name.
block_files = globals().get("blocks", "").split()
for path in block_files:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or cell.name in macros:
            continue
        cell.name = block_top.name + "_" + cell.name
    staged = gds_out + "." + block_top.name + ".gds"
    block.write(staged)
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(staged, merge)

missing = [cell.name for cell in placed if cell.is_empty() and cell.name not in empty_allowed]
if missing:
    print("stream_gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_out)
print("stream_gds: wrote %s, top cell %s, %d cells, %d of them empty" % (
    gds_out, top.name, layout.cells(), sum(1 for cell in placed if cell.is_empty())))
