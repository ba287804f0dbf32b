import os
import pya

# Inputs come from make as -rd variables. Relative LEF paths would be taken from the DEF's
# folder, so every path is made absolute first.
lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_layouts = [os.path.abspath(path) for path in cells.split()]
block_layouts = [os.path.abspath(path) for path in blocks.split()]

# TOP FROM DEF
# The kit's cells come from their GDS files. The lanes and the SRAMs come in as empty
# cells here, and the lanes are filled from their own GDS below.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# LANES
# Each lane cell takes the content of the lane's GDS. Cells of the same name there, the
# kit's own, replace identical copies.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block in block_layouts:
    layout.read(block, merge)

# PIN SHAPES AS METAL
# The top's ports come on the pin datatype only. A copy on the drawn datatype makes each
# one real metal under its label.
PIN, DRAWN = 251, 0
for number in [19, 20] + [10 * level for level in range(3, 10)]:
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    metal = layout.layer(number, DRAWN)
    top.shapes(metal).insert(pya.Region(top.shapes(pins)))

# STREAM
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print("empty cells: " + " ".join(sorted(set(empty))))
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output, save)
