# Antenna test layouts
import sys

import klayout.db as db

LAYERS = {
    "activ": (1, 0),
    "gatpoly": (5, 0),
    "cont": (6, 0),
    "metal1": (8, 0),
    "metal2": (10, 0),
    "via1": (19, 0),
    "via2": (29, 0),
    "metal3": (30, 0),
    "recog_diode": (99, 31),
}

CASES = ("bad", "good", "late")


def box(cell, layout, name, left, bottom, right, top):
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def via_array(cell, layout, name, x, y):
    for column in range(2):
        for row in range(2):
            left = x + column * 0.5
            bottom = y + row * 0.5
            box(cell, layout, name, left, bottom, left + 0.19, bottom + 0.19)


def build(case, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    # Place an NMOS gate of 1 um2 (W 2 um, L 0.5 um) with open source and drain
    box(top, layout, "activ", 0.0, 0.0, 3.0, 2.0)
    box(top, layout, "gatpoly", 1.25, -0.3, 1.75, 3.0)
    box(top, layout, "cont", 1.42, 2.5, 1.58, 2.66)

    # Cover the gate contact with Metal1, 100 um2 (300 um2 for the late case)
    plate_top = 17.2 if case == "late" else 12.2
    plate_right = 21.0 if case == "late" else 11.0
    box(top, layout, "metal1", 1.0, 2.2, plate_right, plate_top)

    # Stack Metal2 and Metal3 plates of 400 um2 each through vias
    via_array(top, layout, "via1", 5.0, 7.0)
    box(top, layout, "metal2", 0.0, 2.2, 20.0, 22.2)
    via_array(top, layout, "via2", 15.0, 15.0)
    box(top, layout, "metal3", 0.0, 2.2, 20.0, 22.2)

    # Add an n+ diode of 0.64 um2 beside the gate
    if case in ("good", "late"):
        box(top, layout, "activ", -2.0, 3.0, -1.2, 3.8)
        box(top, layout, "recog_diode", -2.1, 2.9, -1.1, 3.9)
        box(top, layout, "cont", -1.68, 3.32, -1.52, 3.48)

    # Join the diode on Metal1, or only through Metal2 for the late case
    if case == "good":
        box(top, layout, "metal1", -2.1, 3.0, 1.5, 3.8)
    elif case == "late":
        box(top, layout, "metal1", -2.1, 3.0, -0.6, 3.8)
        box(top, layout, "via1", -1.0, 3.3, -0.81, 3.49)
        box(top, layout, "metal2", -2.1, 3.0, 0.5, 3.8)

    layout.write(path)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit("usage: make_gds.py bad|good|late OUTPUT.gds")
    build(sys.argv[1], sys.argv[2])
    print(f"make_gds: wrote {sys.argv[1]} case to {sys.argv[2]}")


if __name__ == "__main__":
    main()
