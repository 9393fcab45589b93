# ----------------------------------------------------------------------
# render.py
# Layout picture of vce_top from its DEF
# ----------------------------------------------------------------------

import os

import pya

flow_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")

# Reader settings
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(flow_lef, "sky130_fd_sc_hd.tlef"),
    os.path.join(flow_lef, "sky130_fd_sc_hd_merged.lef"),
    os.environ["IMAGE_SRAM_LEF"],
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.read_lef_with_def = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
layout = view.active_cellview().layout()
view.clear_layers()

# Cell outlines and the two strap layers
colors = {"OUTLINE": 0x3050d0, "met4": 0x30a030, "met5": 0xc09000}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    key = "OUTLINE" if info.layer == 1000 else next((layer for layer in colors if name == layer), None)
    if key is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colors[key]
    node.frame_color = colors[key]
    node.dither_pattern = 1 if key == "OUTLINE" else 5
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 960, 600)
print("wrote", os.environ["IMAGE_PNG"])
