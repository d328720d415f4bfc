# Layout picture from a DEF

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_net_names = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "CELLS (200/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")

# Show outlines, macro obstructions and the supply straps
shown = {"OUTLINE": 0x000000, "CELLS": 0xa0a0a0, "PLACEMENT_BLK": 0xd04040, "Metal4.BLK": 0x4060c0, "Metal5": 0x40a040, "TopMetal1": 0xc08020}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = shown[name]
        layer.frame_color = shown[name]
        layer.dither_pattern = 1 if name in ("OUTLINE", "Metal4.BLK", "CELLS") else 0

view.zoom_fit()
view.save_image(png_file, 1165, 728)
print("layout_image: wrote " + png_file)
