# Own fill: Activ and GatPoly in tiles, Metal1 over the filler cells,
# Metal2 to Metal5 between the wires

import klayout.db as db

# Fill tile, in um: an Activ square and, beside it, a GatPoly bar, spaced as
# the kit's fill rules ask (AFil.c, GFil.d: 1.1 between GatPoly and Activ;
# GFil.c: 0.8 between GatPoly fill).
TILE_WIDTH = 9.1
TILE_HEIGHT = 5.35
ACTIV_BOX = (0.4, 0.4, 4.9, 4.9)
GATPOLY_BOX = (6.0, 0.4, 8.4, 4.9)
# AFil.i asks 1.5 um to a well block, the largest distance of the rules
# that the cells' contents can bring to their outline.
CELL_MARGIN = 1.5
SEAL_MARGIN = 2.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

reference_layout = db.Layout()
reference_layout.read(reference)
design_cells = {cell.name for cell in reference_layout.each_cell()}


def microns(value):
    return int(round(value / dbu))


def box(coords):
    return db.Box(*[microns(value) for value in coords])


# area inside the seal ring
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if seal.is_empty():
    raise SystemExit("no seal ring (EdgeSeal 39/0) in " + input)
openings = db.Region(seal.bbox()) - seal
interior = max(openings.each(), key=lambda polygon: polygon.area())
fill_area = db.Region(interior).sized(-microns(SEAL_MARGIN))

# every placed cell of the design is kept clear
keep_out = db.Region()
for instance in top.each_inst():
    if instance.cell.name in design_cells:
        keep_out.insert(instance.bbox())
keep_out.merge()
fill_area -= keep_out.sized(microns(CELL_MARGIN))
print(f"fill area {fill_area.area() * dbu * dbu / 1e6:.3f} mm2 of die {top.dbbox().area() / 1e6:.3f} mm2")

# tile cell
tile = layout.create_cell("mandrel_activ_fill")
tile.shapes(layout.layer(1, 22)).insert(box(ACTIV_BOX))
tile.shapes(layout.layer(5, 22)).insert(box(GATPOLY_BOX))
footprint = db.Box(0, 0, microns(TILE_WIDTH), microns(TILE_HEIGHT))
top.fill_region(fill_area, tile.cell_index(), footprint, None)

# Metal1 over the filler cells
# The kit's filler cells carry nothing on Metal1 but their rails, and rows
# thick with them stay under M1Fil.h. Each run of filler cells gets a bar
# between the rails, 0.42 um from them (M1Fil.c) and 0.5 um short of the
# cells at either end.
FILLER_BAND = (0.64, 3.14)
FILLER_END = 0.5
runs = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        cell_box = db.Box(0, microns(FILLER_BAND[0]), instance.cell.bbox().right - microns(0.24),
                          microns(FILLER_BAND[1]))
        runs.insert(cell_box.transformed(instance.trans))
runs.merge()
bars = db.Region()
for run in runs.each():
    run_box = run.bbox()
    if run_box.width() > microns(1.0 + 2 * FILLER_END):
        bars.insert(run_box.enlarged(-microns(FILLER_END), 0))
top.shapes(layout.layer(8, 22)).insert(bars)
print(f"Metal1 over filler cells {bars.area() * dbu * dbu / 1e6:.3f} mm2")

# Metal2 to Metal5 between the wires
# The kit's metal fill keeps 1.5 to 2 um from every wire, so in the spine,
# where the routing is dense, coverage stays under MnFil.h. Squares of 1 um,
# 0.42 um from the wires and from each other (MnFil.b, MnFil.c), go in
# first, and the kit's fill takes the open ground after them. Macros and pads
# are left alone, which also keeps their metal out of the flat region work.
SQUARE = 1.0
SPACE = 0.42
BLOCK = 10
big_cells = set()
blocked = db.Region()
for instance in top.each_inst():
    if instance.cell.name in design_cells and instance.bbox().area() > microns(20.0) ** 2:
        big_cells.add(instance.cell_index)
        blocked.insert(instance.bbox())
blocked.merge()
open_area = db.Region(interior).sized(-microns(SEAL_MARGIN)) - blocked.sized(microns(1.0))

pitch = SQUARE + SPACE
for layer_number in (10, 30, 50, 67):
    layer = layout.layer(layer_number, 0)
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_cells(list(big_cells))
    wires = db.Region(shapes).merged().sized(microns(SPACE))
    free = open_area - wires
    tile = layout.create_cell(f"mandrel_metal{layer_number}_square")
    tile.shapes(layout.layer(layer_number, 22)).insert(
        box((SPACE / 2, SPACE / 2, SPACE / 2 + SQUARE, SPACE / 2 + SQUARE)))
    patch = layout.create_cell(f"mandrel_metal{layer_number}_block")
    patch.insert(db.CellInstArray(tile.cell_index(), db.Trans(), db.Vector(microns(pitch), 0),
                                  db.Vector(0, microns(pitch)), BLOCK, BLOCK))
    rest = db.Region()
    top.fill_region(free, patch.cell_index(), db.Box(0, 0, microns(pitch * BLOCK), microns(pitch * BLOCK)),
                    None, rest, db.Vector(), None)
    top.fill_region(rest, tile.cell_index(), db.Box(0, 0, microns(pitch), microns(pitch)), None)
    print(f"Metal {layer_number}: open area {free.area() * dbu * dbu / 1e6:.3f} mm2")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
