# Routed layout picture from a DEF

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
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# Show the signal layers over the macro outlines, upper layers on top
shown = {"OUTLINE": 0x000000, "Metal4.BLK": 0xb0b0b0, "Metal2": 0x4060c0, "Metal3": 0x40a040, "Metal4": 0xd08020,
         "Metal5": 0xc03030}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = shown[name]
        layer.frame_color = shown[name]
        layer.dither_pattern = 1 if name in ("OUTLINE", "Metal4.BLK") else 0

view.zoom_fit()
view.save_image(png_file, 1165, 728)
print("route_image: wrote " + png_file)
