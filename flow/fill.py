# Seal ring and fill of the chip GDS
import os
import sys
import time
from pathlib import Path

import klayout.db as db

start = time.time()
stream_file = Path(os.environ["STREAM_GDS"])
seal_file = Path(os.environ["SEAL_GDS"])
out_file = Path(os.environ["FINAL_GDS"])
failures = []
out_file.unlink(missing_ok=True)


def fail(message):
    print(f"fill: FAIL {message}")
    failures.append(message)


def um(value):
    return int(round(value * 1000))


def box(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


layout = db.Layout()
layout.read(str(stream_file))
top = layout.top_cell()
print(f"fill: read {stream_file.name}, top cell {top.name}")


def flat(layer, datatype, within=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    return region & within if within is not None else region


# Find the area inside the seal ring
seal = db.Layout()
seal.read(str(seal_file))
seal_top = seal.top_cell()
seal_index = seal.find_layer(39, 0)
edge_seal = db.Region(seal_top.begin_shapes_rec(seal_index)) if seal_index is not None else db.Region()
inside_seal = edge_seal.merged().holes()
if inside_seal.count() != 1:
    fail(f"seal ring has {inside_seal.count()} inner areas, not one")
    sys.exit(1)
print(f"fill: inside the seal ring {inside_seal.bbox().to_dtype(layout.dbu)}")

# Merge the seal ring into the top cell
# Only its polygons are copied: its two text labels name the kit's version control state.
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = top.shapes(layout.layer(info.layer, info.datatype))
    for shape in seal_top.begin_shapes_rec(index):
        if shape.shape().is_box() or shape.shape().is_polygon() or shape.shape().is_path():
            target.insert(shape.shape().polygon.transformed(shape.trans()))
print(f"fill: merged seal ring {seal_top.name} from {seal_file.name}")

# Find the placed cells
# A via cell holds only metal and cut layers; every other instance is a cell, whose outline no
# device layer may cross.
routing_layers = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
cell_kind = {}
cells = db.Region()
bond_pads = db.Region()
srams = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in cell_kind:
        cell_kind[cell.cell_index()] = any(
            not cell.bbox_per_layer(index).empty() and layout.get_info(index).layer not in routing_layers
            for index in layout.layer_indexes())
    if not cell_kind[cell.cell_index()]:
        continue
    cells.insert(instance.bbox())
    if cell.name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
    elif cell.name.startswith("RM_IHPSG13"):
        srams.insert(instance.bbox())
cells.merge()
print(f"fill: {cells.count()} cell areas, {bond_pads.count()} bond pads, {srams.count()} SRAMs")

# Keep-outs shared by all layers
# TRANS marks bipolar devices and the nofill layers mark the kit's own exclusions; none is
# expected here, but each is honoured.
trans = flat(26, 0)
no_metal_fill = flat(160, 0)


# Fill a region with patterns from large to small, each in what the last one left
# The patterns are placed in a scratch cell and copied flat into the top cell, so that the GDS
# holds no cell that the database lacks.
def fill_passes(name, region, patterns):
    scratch = layout.create_cell(f"fill_{name}")
    for pattern in patterns:
        remaining = db.Region()
        scratch.fill_region(region, pattern["cell"].cell_index(), pattern["box"],
                            db.Vector(pattern["step"][0], 0), db.Vector(0, pattern["step"][1]),
                            None, remaining, db.Vector(pattern["margin"], pattern["margin"]),
                            None)
        region = remaining

    # Snap every pattern to the 5 nm drawing grid
    # The origin is chosen for each polygon, so that patterns fit the gaps between wires, and can
    # fall off the grid. Pitches and keep-outs are multiples of 5 nm with room for the 2.5 nm shift.
    for instance in scratch.each_inst():
        displacement = instance.trans.disp
        instance.trans = db.Trans(db.Vector(round(displacement.x / 5) * 5, round(displacement.y / 5) * 5))
    count = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                for instance in scratch.each_inst())
    for index in layout.layer_indexes():
        if not scratch.bbox_per_layer(index).empty():
            top.shapes(index).insert(scratch.begin_shapes_rec(index))
    layout.delete_cell_rec(scratch.cell_index())
    return count


# Only the pattern's own shapes must lie inside the region, and the pitch keeps patterns apart, so
# a pattern fits into a gap as narrow as itself.
def pattern_cell(name, shapes, pitch_x, pitch_y, margin):
    cell = layout.create_cell(name)
    for (layer, datatype), shape in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(shape)
    return {"cell": cell, "box": cell.bbox(), "step": (um(pitch_x), um(pitch_y)), "margin": um(margin)}


# Make the Activ and GatPoly fill
# Each pattern is an Activ:filler square crossed by a GatPoly:filler bar that overhangs it by
# 0.2 um (GFil.j), as in the kit's own filler. Pitches keep Activ 1.2 um (AFil.b) and GatPoly
# 0.9 um (GFil.c) apart. The area keeps 1.1 um from every cell (AFil.c, AFil.d, GFil.d, GFil.e),
# 9.5 um from each bond pad's opening (Pad.d1R) and 5 um from the seal ring (Seal.b).
# GatPoly squares alone then take what is left, because the rows, full of cells, leave too little
# room for the crossed patterns to reach the 15% of GatPoly over the chip (GFil.g).
feol_patterns = [
    pattern_cell("fill_feol_large", [((1, 22), box(0.2, 0.0, 4.0, 3.8)), ((5, 22), box(0.0, 0.5, 4.2, 3.3))],
                 5.1, 5.0, 1.0),
    pattern_cell("fill_feol_small", [((1, 22), box(0.2, 0.0, 1.8, 1.6)), ((5, 22), box(0.0, 0.3, 2.0, 1.3))],
                 2.9, 2.6, 1.0),
    pattern_cell("fill_poly", [((5, 22), box(0.0, 0.0, 2.0, 2.0))], 2.9, 2.9, 1.0),
]
feol_area = (inside_seal.sized(-um(5.0)) - cells.sized(um(1.1)) - bond_pads.sized(um(9.5))
             - trans.sized(um(1.1)) - flat(1, 23) - flat(5, 23))
count = fill_passes("feol", feol_area, feol_patterns)
print(f"fill: Activ and GatPoly, {count} patterns in {feol_area.area() * 1e-6:.0f} um2, "
      f"{time.time() - start:.0f} s")

# Take out squares that stand too close to another
# Each pass fills every polygon of its region with an origin of its own, so squares in two
# neighbouring polygons can end up 0.26 um apart, under the 0.42 um of MxFil.b, which only the
# kit's extra rules check. One square of each such pair is removed.
def remove_close_fill(layer):
    shapes = top.shapes(layout.layer(layer, 22))
    fill = db.Region(shapes)
    pairs = fill.space_check(um(0.42))
    if pairs.is_empty():
        return 0
    close = fill.interacting(pairs.first_edges())
    kept = fill - close
    shapes.clear()
    shapes.insert(kept)
    if not db.Region(shapes).space_check(um(0.42)).is_empty():
        fail(f"layer {layer} fill still has squares under 0.42 um apart")
    return close.count()


# Make the metal fill
# The smallest squares reach the gaps between the Metal1 rails of runs of core fill cells, where
# most of the core's Metal1 fill goes. Squares keep 0.5 um from the layer's own shapes (MFil.c,
# 0.42 um) and 1 um from TRANS (MFil.d), and stay out of the SRAMs on the layers that they draw.
# On Metal1 and Metal2, bars along the routing direction then take the long gaps between routed
# wires, where the routed core left Metal2 under 25% in some 800 um windows (MxFil.h).
metal_layers = [("Metal1", 8, "x"), ("Metal2", 10, "y"), ("Metal3", 30, "x"), ("Metal4", 50, "y"),
                ("Metal5", 67, "x")]
for name, layer, direction in metal_layers:
    bar = box(0, 0, 4.0, 1.0) if direction == "x" else box(0, 0, 1.0, 4.0)
    bar_pitch = (4.5, 1.45) if direction == "x" else (1.45, 4.5)
    patterns = [pattern_cell(f"fill_{name}_large", [((layer, 22), box(0, 0, 2.8, 2.8))], 3.3, 3.3, 0.5)]
    # Metal4 and Metal5 reach their density with large squares alone, and with every pattern they
    # went over the 60% maximum. Metal3 takes small squares too, and Metal1 and Metal2 all four.
    if layer in (8, 10, 30):
        patterns.append(pattern_cell(f"fill_{name}_small", [((layer, 22), box(0, 0, 1.2, 1.2))], 1.7, 1.7, 0.5))
    if layer in (8, 10):
        patterns += [
            pattern_cell(f"fill_{name}_bar", [((layer, 22), bar)], *bar_pitch, 0.5),
            pattern_cell(f"fill_{name}_tiny", [((layer, 22), box(0, 0, 1.0, 1.0))], 1.5, 1.5, 0.5),
        ]
    drawn = flat(layer, 0) + flat(layer, 2)
    area = (inside_seal.sized(-um(2.0)) - drawn.sized(um(0.5)) - trans.sized(um(1.0))
            - flat(layer, 23) - flat(layer, 24) - no_metal_fill)
    if layer != 67:
        area -= srams.sized(um(1.0))
    count = fill_passes(name, area, patterns)
    removed = remove_close_fill(layer)
    print(f"fill: {name}, {count} squares, {removed} removed as too close, {time.time() - start:.0f} s")

# Check the merged top cell
if len(layout.top_cells()) != 1 or layout.top_cell().name != top.name:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]}")
if failures:
    sys.exit(1)

# Write the GDS
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(str(out_file), options)
print(f"fill: {time.time() - start:.0f} s, wrote {out_file}")
