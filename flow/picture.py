# Layout picture of the chip GDS
import sys
import time

import klayout.db as db
import klayout.lay as lay

start = time.time()
gds_file, png_file = sys.argv[1], sys.argv[2]
width_px = 900

# Read the chip
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
print(f"picture: read {gds_file}, top cell {top.name}, {time.time() - start:.0f} s")


def um(value):
    return int(round(value / layout.dbu))


# Name the layers of the picture
# Each kind has its legend text, fill and frame colour, and is drawn over the kinds above it.
kinds = {
    "grid": ("power grid", 0xd8e0ea, 0xd8e0ea),
    "band": ("decap and filler", 0xf6e7c8, 0xf6e7c8),
    "logic": ("logic cells", 0xd98c2b, 0xd98c2b),
    "sram": ("SRAM macro", 0x2f5d9b, 0x142c4d),
    "filler": ("pad filler", 0xdadada, 0xa8a8a8),
    "corner": ("corner cell", 0x6e6e6e, 0x3c3c3c),
    "input": ("input pad", 0x74b374, 0x2f6a2f),
    "output": ("output pad", 0xa48cd4, 0x553c8c),
    "core_supply": ("core supply pad", 0xd65a52, 0x8a221c),
    "io_supply": ("I/O supply pad", 0x9c7b6b, 0x5a4034),
    "bond": ("bond pad", 0xe8c547, 0x7a5f0a),
    "seal": ("seal ring", 0x202020, 0x202020),
    "text": ("", 0x202020, 0x202020),
}
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
shapes = {kind: canvas.shapes(picture.layer(number + 1, 0)) for number, kind in enumerate(kinds)}


# Sort instances by cell name
# Via cells, which the DEF reader names VIA_*, are left out with the rest of the wiring.
def kind_of(name):
    if name.startswith("VIA_"):
        return None
    if name.startswith("RM_IHPSG13"):
        return "sram"
    if name.startswith("bondpad"):
        return "bond"
    if name.startswith("sg13g2_Corner"):
        return "corner"
    if name.startswith("sg13g2_Filler"):
        return "filler"
    if name.startswith("sg13g2_IOPadIO"):
        return "io_supply"
    if name in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
        return "core_supply"
    if name.startswith(("sg13g2_IOPadOut", "sg13g2_IOPadTriOut", "sg13g2_IOPadInOut")):
        return "output"
    if name.startswith("sg13g2_IOPadIn"):
        return "input"
    if name.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "band"
    if name.startswith("sg13g2_"):
        return "logic"
    return "unknown"


counts = {}
unknown = set()
rows = db.Region()
for instance in top.each_inst():
    kind = kind_of(instance.cell.name)
    if kind is None:
        continue
    if kind == "unknown":
        unknown.add(instance.cell.name)
        continue
    counts[kind] = counts.get(kind, 0) + 1
    shapes[kind].insert(instance.bbox())
    if kind in ("band", "logic"):
        rows.insert(instance.bbox())
if unknown:
    print(f"picture: FAIL cells of no known kind: {' '.join(sorted(unknown))}")
    sys.exit(1)
print("picture: " + ", ".join(f"{counts[kind]} {kinds[kind][0]}" for kind in kinds if kind in counts))

# Close the placed cells into bands
# Gaps under 10 um between cells are filled, so that a band reads as one area even where its rows
# hold no filler cells yet.
bands = rows.sized(um(5)).sized(-um(5))
shapes["band"].insert(bands)

# Take the seal ring from EdgeSeal
edge_seal = layout.find_layer(39, 0)
seal = db.Region(top.begin_shapes_rec(edge_seal)).merged() if edge_seal is not None else db.Region()
if seal.holes().count() != 1:
    print("picture: FAIL no seal ring on EdgeSeal (39/0)")
    sys.exit(1)
shapes["seal"].insert(seal)
print(f"picture: seal ring {seal.bbox().to_dtype(layout.dbu)}")

# Take the power ring and grid
# Only the top cell's TopMetal1 and TopMetal2 shapes inside the pad ring are kept, which leaves
# out the seal ring's metal and the pad pins.
pad_ring = db.Region()
for kind in ("filler", "corner", "input", "output", "core_supply", "io_supply"):
    pad_ring += db.Region(shapes[kind])
inside_pads = pad_ring.merged().holes()
if inside_pads.count() != 1:
    print(f"picture: FAIL pads, corner cells and pad fillers enclose {inside_pads.count()} areas, not one")
    sys.exit(1)
grid = db.Region()
for number in (126, 134):
    index = layout.find_layer(number, 0)
    if index is not None:
        grid += db.Region(top.shapes(index))
grid &= inside_pads
shapes["grid"].insert(grid)
print(f"picture: power ring and grid, {grid.area() * layout.dbu ** 2:.0f} um2 of TopMetal1 and TopMetal2")

# Label the sides
die = top.bbox()
generator = db.TextGenerator.default_generator()
label_height = 52.0
gap = um(40)


def text(string, height):
    return generator.text(string, layout.dbu, height / generator.dheight())


def centred(region, x, y, rotation=0):
    region = region.transformed(db.Trans(rotation, False, 0, 0))
    box = region.bbox()
    return region.moved(x - box.center().x, y - box.center().y)


margin = gap * 2 + um(label_height)
sides = [
    ("North: SPI and test", die.center().x, die.top + gap + um(label_height) // 2, 0),
    ("South: core clock and reset", die.center().x, die.bottom - gap - um(label_height) // 2, 0),
    ("West: read channel", die.left - gap - um(label_height) // 2, die.center().y, 1),
    ("East: output bus", die.right + gap + um(label_height) // 2, die.center().y, 3),
]
for string, x, y, rotation in sides:
    shapes["text"].insert(centred(text(string, label_height), x, y, rotation))

# Draw the legend
# Each of the four columns is as wide as its longest entry, and the legend is centred on the die.
legend_kinds = ["seal", "bond", "corner", "filler", "input", "output", "core_supply", "io_supply",
                "sram", "logic", "grid", "band"]
legend_height = 42.0
columns = 4
swatch = db.Box(0, -um(legend_height), um(legend_height * 1.6), 0)
labels = [text(kinds[kind][0], legend_height) for kind in legend_kinds]
entry_widths = [swatch.width() + um(legend_height * 0.5) + label.bbox().width() for label in labels]
column_widths = [max(entry_widths[column::columns]) for column in range(columns)]
column_gap = um(legend_height * 1.2)
left = die.center().x - (sum(column_widths) + (columns - 1) * column_gap) // 2
column_lefts = [left + sum(column_widths[:column]) + column * column_gap for column in range(columns)]
row_pitch = um(legend_height * 1.8)
legend_top = die.bottom - margin - gap
for position, (kind, label) in enumerate(zip(legend_kinds, labels)):
    box = swatch.moved(column_lefts[position % columns], legend_top - (position // columns) * row_pitch)
    shapes[kind].insert(box.enlarged(-um(6), -um(6)) if kind == "seal" else box)
    shapes["text"].insert(label.moved(box.right + um(legend_height * 0.5) - label.bbox().left,
                                      box.center().y - label.bbox().center().y))
legend_bottom = legend_top - ((len(legend_kinds) - 1) // columns) * row_pitch - swatch.height()

# Draw a scale bar
bar_left = die.left + um(20)
bar_y = die.bottom - gap - um(label_height) // 2
shapes["text"].insert(db.Box(bar_left, bar_y - um(4), bar_left + um(500), bar_y + um(4)))
shapes["text"].insert(db.Box(bar_left, bar_y - um(16), bar_left + um(8), bar_y + um(16)))
shapes["text"].insert(db.Box(bar_left + um(492), bar_y - um(16), bar_left + um(500), bar_y + um(16)))
bar_label = text("0.5 mm", legend_height)
shapes["text"].insert(centred(bar_label, bar_left + um(250), bar_y + um(legend_height * 0.9)))

# Set up solid layers
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
for number, (kind, (_, fill, frame)) in enumerate(kinds.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 2 if kind == "seal" else 1
    view.insert_layer(view.end_layers(), node)

# Write the picture
# Oversampling turns the single cells into a shade of their density.
target = db.Box(die.left - margin, legend_bottom - gap, die.right + margin, die.top + margin)
target = target.to_dtype(layout.dbu)
height_px = int(round(width_px * target.height() / target.width()))
view.save_image_with_options(png_file, width_px, height_px, 1, 2, 0, target, False)
print(f"picture: wrote {png_file}, {width_px} x {height_px} px, {time.time() - start:.0f} s")
