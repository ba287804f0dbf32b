import pya

# Inputs come from make as -rd variables.
lef_files = lefs.split()
cell_layouts = cells.split()

# LEF AND DEF WITH THE KIT'S LAYER MAP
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

# PIN SHAPES AS METAL
# Pins come on the pin datatype only. A copy on the drawn datatype makes each one real
# metal, so a wire of the top that ends on the pin's edge still meets the lane's metal.
PIN, DRAWN = 251, 0
for number in [19, 20] + [10 * level for level in range(3, 10)]:
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    metal = layout.layer(number, DRAWN)
    top.shapes(metal).insert(pya.Region(top.shapes(pins)))

# STREAM
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output, save)
