# Bonding picture of the die
import sys

import klayout.db as db
import klayout.lay as lay

pads_file, png_file = sys.argv[1], sys.argv[2]

# Read the die, core, macros and pads that scripts/pinout.tcl listed
boxes = {"die": [], "core": [], "macro": []}
pads = []
with open(pads_file) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "pad":
            number, signal, side = int(fields[1]), fields[2], fields[3]
            values = [float(value) for value in fields[4:12]]
            pads.append((number, signal, side, values[:4], values[4:]))
        else:
            boxes[fields[0]].append([float(value) for value in fields[1:5]])
print(f"picture: {len(pads)} pads from {pads_file}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pinout")
layers = {name: layout.layer(index, 0) for index, name in
          enumerate(["die", "core", "macro", "pad", "bond", "number", "signal"], start=1)}


def box(values):
    return db.DBox(*values)


def text(string, height, centre, rotate):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(*centre)))
    label.size = height
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    return label


# Draw the outlines
for name in ("die", "core", "macro"):
    for values in boxes[name]:
        top.shapes(layers[name]).insert(box(values))

# Name the die in the middle of the core
die, core = boxes["die"][0], boxes["core"][0]
core_centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
top.shapes(layers["signal"]).insert(text("scarba_chip", 40.0, (core_centre[0], core_centre[1] + 30.0), False))
die_size = f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um"
top.shapes(layers["signal"]).insert(text(die_size, 28.0, (core_centre[0], core_centre[1] - 30.0), False))

# Draw each pad cell with its signal, and each bond pad with its number
for number, signal, side, cell, bond in pads:
    top.shapes(layers["pad"]).insert(box(cell))
    top.shapes(layers["bond"]).insert(box(bond))
    bond_centre = ((bond[0] + bond[2]) / 2, (bond[1] + bond[3]) / 2)
    cell_centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
    vertical = side in ("west", "east")
    top.shapes(layers["number"]).insert(text(str(number), 32.0, bond_centre, False))
    top.shapes(layers["signal"]).insert(text(signal, 17.0, cell_centre, not vertical))

# Colour the layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "pinout"
styles = {
    "die": ("#404040", None),
    "core": ("#808080", "#f0f0f0"),
    "macro": ("#8090b0", "#c8d0e0"),
    "pad": ("#a08040", "#f0e0b0"),
    "bond": ("#806000", "#d0a020"),
    "number": ("#000000", None),
    "signal": ("#000000", None),
}
for name, (frame, fill) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    if frame:
        properties.frame_color = int(frame[1:], 16)
    else:
        properties.frame_color = int(fill[1:], 16)
    if fill:
        properties.fill_color = int(fill[1:], 16)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write a picture small enough to commit
view.save_image(png_file, 1200, 1200)
print(f"picture: wrote {png_file}")
