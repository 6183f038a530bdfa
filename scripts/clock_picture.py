# Picture of a clock's arrival at its sinks
import sys

import klayout.db as db
import klayout.lay as lay

arrivals_file, clock, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
bins = 8
colours = [0x2040c0, 0x2080e0, 0x20b0b0, 0x40c040, 0xb0c020, 0xe0a020, 0xe06020, 0xc02020]

# Read the sinks of the clock
registers = []
macros = []
with open(arrivals_file) as file:
    for line in file:
        name, kind, x, y, arrival = line.split()
        if name != clock:
            continue
        entry = (float(x), float(y), float(arrival))
        (macros if kind == "macro" else registers).append(entry)
if not registers:
    sys.exit(f"picture: FAIL, {arrivals_file} has no registers of {clock}")
low = min(entry[2] for entry in registers)
high = max(entry[2] for entry in registers)
step = max((high - low) / bins, 1e-6)
print(f"picture: {len(registers)} registers of {clock} from {low:.3f} to {high:.3f} ns, {len(macros)} macros")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(clock)
layers = [layout.layer(index + 1, 0) for index in range(bins)]
macro_layer = layout.layer(20, 0)
text_layer = layout.layer(21, 0)


generator = db.TextGenerator.default_generator()


def label(string, x, y, size):
    region = generator.text(string, layout.dbu, size / generator.dheight())
    box = region.bbox()
    return region.moved(int(round(x / layout.dbu)) - box.left, int(round(y / layout.dbu)) - box.bottom)


# Draw each register as a square coloured by its arrival, and each macro's clock pin as a ring
counts = [0] * bins
for x, y, arrival in registers:
    index = min(bins - 1, int((arrival - low) / step))
    counts[index] += 1
    top.shapes(layers[index]).insert(db.DBox(x - 4.0, y - 4.0, x + 4.0, y + 4.0))
for x, y, arrival in macros:
    top.shapes(macro_layer).insert(db.DBox(x - 20.0, y - 20.0, x + 20.0, y + 20.0))
    top.shapes(text_layer).insert(label(f"{arrival:.2f}", x + 25.0, y, 30.0))

# Draw the histogram and the legend to the right of the sinks
right = max(entry[0] for entry in registers + macros) + 150.0
bottom = min(entry[1] for entry in registers + macros)
height = 80.0
most = max(counts)
for index in range(bins):
    y = bottom + index * (height + 20.0)
    width = 600.0 * counts[index] / most
    top.shapes(layers[index]).insert(db.DBox(right, y, right + max(width, 2.0), y + height))
    start = low + index * step
    top.shapes(text_layer).insert(label(f"{start:.2f}-{start + step:.2f} ns: {counts[index]}",
                                        right + 620.0, y + 20.0, 36.0))
top.shapes(text_layer).insert(label(f"{clock} at slow, {len(registers)} registers, "
                                    f"skew {high - low:.3f} ns; rings: SRAM clock pins",
                                    right, bottom + bins * (height + 20.0) + 40.0, 40.0))

# Render the picture
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()
for index, colour in enumerate(colours + [0x000000, 0x000000]):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1 if index < bins else 20 + index - bins}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if index != bins else 1
    node.width = 2 if index == bins else 1
    view.insert_layer(view.end_layers(), node)
target = top.dbbox().enlarged(40.0, 40.0)
height_px = int(round(900 * target.height() / target.width()))
view.save_image_with_options(png_file, 900, height_px, 1, 2, 0, target, False)
print(f"picture: wrote {png_file}, 900 x {height_px} px")
