# Hand-off copy of the merged GDS
import re
import shutil
import sys

import klayout.db as db

source, target, lef_file = sys.argv[1], sys.argv[2], sys.argv[3]

# Copy the stream, so that the hand-off folder keeps it when the flow runs again
shutil.copyfile(source, target)
print(f"views: wrote {target} from {source}")

# Take the die size from the abstract
with open(lef_file) as file:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.MULTILINE)
die_width, die_height = float(size.group(1)), float(size.group(2))

# Read the copy back
layout = db.Layout()
layout.read(target)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    print(f"views: FAIL {target} has {len(tops)} top cells: {' '.join(tops)}")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
layers = len(layout.layer_indexes())
print(f"views: read back {target}: top cell {top.name}, box ({box.left:.3f}, {box.bottom:.3f}) to "
      f"({box.right:.3f}, {box.top:.3f}) um, {layers} layers, {layout.cells()} cells")

# Check the top cell against the die of the abstract
if top.name != "scarba_chip" or box.empty() or layers == 0:
    print(f"views: FAIL {target} is not a layout of scarba_chip")
    sys.exit(1)
if box.left < 0 or box.bottom < 0 or box.right > die_width or box.top > die_height:
    print(f"views: FAIL {target} reaches outside the {die_width} x {die_height} um die of {lef_file}")
    sys.exit(1)
print(f"views: {target} lies inside the {die_width:.0f} x {die_height:.0f} um die")
