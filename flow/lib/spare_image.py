# Layout picture with the spare islands marked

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
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Read the islands and the spares that a change used
islands = []
used = []
with open(spare_table) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "island":
            islands.append((float(fields[2]), float(fields[3])))
        elif any(field.startswith("used_by=") for field in fields):
            used.append((float(fields[2]), float(fields[3])))

# Mark each island with a square and each used spare with a smaller one
dbu = layout.dbu
marks = {"ISLAND": (layout.layer(250, 0, "ISLAND"), islands, 22.0), "USED": (layout.layer(251, 0, "USED"), used, 12.0)}
for layer, points, half in marks.values():
    for x, y in points:
        top.shapes(layer).insert(pya.Box(int((x - half) / dbu), int((y - half) / dbu), int((x + half) / dbu),
                                         int((y + half) / dbu)))
view.add_missing_layers()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# Show macro outlines, pale routing, and the marks on top
shown = {"OUTLINE": 0x000000, "Metal4.BLK": 0xb0b0b0, "Metal2": 0xc8d4f0, "Metal3": 0xc8e8c8, "Metal5": 0xf0b8b8, "ISLAND": 0x2040ff,
         "USED": 0xff2020}
for layer in view.each_layer():
    name = layer.source.split(" ")[0].split("@")[0]
    if name.startswith("250/0"):
        name = "ISLAND"
    elif name.startswith("251/0"):
        name = "USED"
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = shown[name]
        layer.frame_color = shown[name]
        layer.dither_pattern = 1 if name in ("OUTLINE", "Metal4.BLK") else 0

view.zoom_fit()
view.save_image(png_file, 1165, 728)
print(f"spare_image: {len(islands)} islands and {len(used)} used spares marked in {png_file}")
