# Density windows of a GDS

import sys

import klayout.db as db

# Drawn and fill datatypes of each layer that the kit's window rules judge
LAYERS = {
    "Activ": [(1, 0), (1, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
}
WINDOW = 800.0
STEP = 400.0
BOUND = 25.0

if len(sys.argv) != 2:
    sys.exit("usage: density_windows.py GDS")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu
bbox = top.dbbox()
width, height = bbox.width(), bbox.height()
print(f"density_windows: {sys.argv[1]}, {width:.0f} x {height:.0f} um")

# Place windows at the step from the origin, and one more flush with the far edge, as the deck does
def starts(size):
    points = [STEP * i for i in range(int((size - WINDOW) // STEP) + 1)]
    if points[-1] < size - WINDOW:
        points.append(size - WINDOW)
    return points

for name, pairs in LAYERS.items():
    shapes = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    shapes.merge()

    # Measure every window
    densities = []
    for x in starts(width):
        for y in starts(height):
            box = db.Box(int((bbox.left + x) / dbu), int((bbox.bottom + y) / dbu),
                         int((bbox.left + x + WINDOW) / dbu), int((bbox.bottom + y + WINDOW) / dbu))
            area = (shapes & db.Region(box)).area() * dbu * dbu
            densities.append(100.0 * area / (WINDOW * WINDOW))
    low = [d for d in densities if d < BOUND]
    summary = f"{len(low)} of {len(densities)} windows under {BOUND:.0f}%"
    if low:
        summary += f", from {min(low):.2f} to {max(low):.2f}%"
    print(f"density_windows: {name}: {summary}; all windows {min(densities):.2f} to {max(densities):.2f}%")
