# Stream the chip DEF to GDS
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

start = time.time()
def_file = Path(os.environ["DEF_FILE"]).resolve()
out_file = Path(os.environ["STREAM_GDS"]).resolve()
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"
failures = []
out_file.parent.mkdir(parents=True, exist_ok=True)
out_file.unlink(missing_ok=True)


def fail(message):
    print(f"stream: FAIL {message}")
    failures.append(message)


# Read the cell layouts
# The bond pad has no layout in the kit's libraries, only in the platform that the floorplan
# took its LEF from.
gds_files = [
    kit / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    kit / "libs.ref/sg13g2_io/gds/sg13g2_io.gds",
    kit / f"libs.ref/sg13g2_sram/gds/{sram}.gds",
    platform / "gds/bondpad_70x70.gds",
]
libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(str(path))
    libraries.append(library)
    print(f"stream: read {path.name}, {library.cells()} cells")

# Write the kit's layer map without instance outlines and names
# The kit's map draws every instance's outline on prBoundary (189/0), which the density deck
# takes as the chip area, and its name on TEXT (63/0), which the LVS deck reads for device
# recognition. Both lines are dropped.
map_file = out_file.with_suffix(".map")
kit_map = (kit / "libs.tech/klayout/tech/sg13g2.map").read_text().splitlines()
kept = [line for line in kit_map if not re.match(r"^(COMP\s|NAME\s+COMP\s)", line)]
map_file.write_text("\n".join(kept) + "\n")

# Read the DEF with absolute LEF paths
# The same LEFs as the floorplan, so that every via and macro the DEF names is defined.
config = db.LEFDEFReaderConfiguration()
config.map_file = str(map_file)
config.lef_files = [str(path) for path in [
    platform / "lef/sg13g2_tech.lef",
    platform / "lef/sg13g2_stdcell.lef",
    platform / "lef/sg13g2_io.lef",
    platform / "lef/bondpad_70x70.lef",
    kit / f"libs.ref/sg13g2_sram/lef/{sram}.lef",
]]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(str(def_file), options)
top = layout.top_cell()
print(f"stream: read {def_file.name} in {time.time() - start:.0f} s, top cell {top.name}, "
      f"{layout.cells()} cells")

# Read the DEF's components, pins and via uses
def_text = def_file.read_text()
design = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M).group(1)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S).group(1)
masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S)
pin_layers = {}
for entry in re.split(r"^\s*-\s+", pins.group(1) if pins else "", flags=re.M)[1:]:
    name = entry.split()[0]
    pin_layers[name] = set(re.findall(r"\+\s*LAYER\s+(\S+)", entry))
# Via names come from the technology LEF and the DEF's own VIAS section, and a stacked via
# follows another via name with no point between them, so every token of the routing that
# names a via counts.
via_names = set(re.findall(r"^VIA\s+(\S+)", Path(config.lef_files[0]).read_text(), re.M | re.I))
vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
if vias_section:
    via_names |= set(re.findall(r"^\s*-\s+(\S+)", vias_section.group(1), re.M))
via_uses = Counter()
for section in ("SPECIALNETS", "NETS"):
    block = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
    if block:
        for token in block.group(1).split():
            if token in via_names:
                via_uses[token] += 1

# Check the top cell
if top.name != design or len(layout.top_cells()) != 1:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]}, DEF design {design}")

# Check that every master is its library's layout
placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += 1
for master, count in sorted(masters.items()):
    source = next((library for library in libraries if library.has_cell(master)), None)
    if source is None:
        fail(f"{master} has no layout in the cell libraries")
        continue
    cell = layout.cell(master)
    if cell is None or cell.is_empty() or cell.bbox() != source.cell(master).bbox():
        fail(f"{master} is empty or differs from its library layout")
    if placed[master] != count:
        fail(f"{master}: {placed[master]} instances in the GDS, {count} in the DEF")

# Check that no cell is empty
# The SRAM's own layout holds a few empty cells, which are noted and left as they are.
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
kit_empty = [name for name in empty
             if any(library.has_cell(name) and library.cell(name).bbox().empty() for library in libraries)]
if kit_empty:
    print(f"stream: {len(kit_empty)} cells empty in their own library: {' '.join(kit_empty)}")
if len(empty) > len(kit_empty):
    fail(f"{len(empty) - len(kit_empty)} empty cells: {' '.join(sorted(set(empty) - set(kit_empty))[:10])}")

# Check that every via use became a via instance
via_count = Counter()
for name in via_uses:
    via_count[name] = placed.get(name, 0) + placed.get(f"VIA_{name}", 0)
missing = {name: count for name, count in via_uses.items() if via_count[name] != count}
if missing:
    fail(f"vias lost or miscounted: {dict(list(missing.items())[:10])}")
print(f"stream: {sum(via_uses.values())} via uses of {len(via_uses)} kinds, "
      f"{sum(via_count.values())} via instances")

# Copy each pin label to its pin shape's datatype
# The kit's KLayout LVS reads pin text on datatype 25, and Magic takes as ports only labels on
# the pin datatype 2.
pin_labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 25:
        continue
    pin_index = layout.layer(info.layer, 2)
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        top.shapes(pin_index).insert(shape.text)
        pin_labels.setdefault(shape.text_string, set()).add(info.layer)

# Check every pin's label
layer_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                 "TopMetal1": 126, "TopMetal2": 134}
for name, layers in pin_layers.items():
    wanted = {layer_numbers[layer] for layer in layers}
    if not wanted <= pin_labels.get(name, set()):
        fail(f"pin {name} has no label on {sorted(layers)}")
print(f"stream: {len(pin_labels)} pin labels for {len(pin_layers)} DEF pins")

print(f"stream: {sum(masters.values())} instances of {len(masters)} masters, {len(failures)} failures")
if failures:
    sys.exit(1)

# Write the GDS
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(str(out_file), options)
print(f"stream: {time.time() - start:.0f} s, wrote {out_file}")
