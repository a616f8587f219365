# Own fill, ahead of the kit's metal fill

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

# metal fill rules (MnFil.a1, MnFil.a2, MnFil.b, MnFil.c)
FILL_MIN = 1.0
FILL_MAX = 5.0
FILL_SPACE = 0.42
WIRE_SPACE = 0.42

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


def layer_region(number, datatype, skipped_cells=()):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(skipped_cells))
    return db.Region(shapes)


# area inside the seal ring
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if seal.is_empty():
    raise SystemExit("no seal ring (EdgeSeal 39/0) in " + input)
openings = db.Region(seal.bbox()) - seal
interior = max(openings.each(), key=lambda polygon: polygon.area())
# The notch gets fill like the rest of the die, because the 800 um density
# windows over it must reach 25% on every metal.
inner_area = db.Region(interior).sized(-microns(SEAL_MARGIN))

# every placed cell of the design is kept clear
keep_out = db.Region()
for instance in top.each_inst():
    if instance.cell.name in design_cells:
        keep_out.insert(instance.bbox())
keep_out.merge()
fill_area = inner_area - keep_out.sized(microns(CELL_MARGIN))
print(f"fill area {fill_area.area() * dbu * dbu / 1e6:.3f} mm2 of die {top.dbbox().area() / 1e6:.3f} mm2")

# Activ and GatPoly tiles
tile = layout.create_cell("mandrel_activ_fill")
tile.shapes(layout.layer(1, 22)).insert(box(ACTIV_BOX))
tile.shapes(layout.layer(5, 22)).insert(box(GATPOLY_BOX))
footprint = db.Box(0, 0, microns(TILE_WIDTH), microns(TILE_HEIGHT))
top.fill_region(fill_area, tile.cell_index(), footprint, None)

# Metal1 over the filler cells
# The kit's filler cells carry nothing on Metal1 but their rails, and rows
# thick with them stay under M1Fil.h. Each run of filler cells gets bars
# between the rails, 0.42 um from them (M1Fil.c) and 0.5 um short of the
# cells at either end, cut into pieces no longer than 5 um (M1Fil.a2).
FILLER_BAND = (0.64, 3.14)
FILLER_END = 0.5
BAR_GAP = 0.6
runs = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        cell_box = db.Box(0, microns(FILLER_BAND[0]), instance.cell.bbox().right - microns(0.24),
                          microns(FILLER_BAND[1]))
        runs.insert(cell_box.transformed(instance.trans))
runs.merge()
bars = db.Region()
manufacturing_grid = microns(0.005)
for run in runs.each():
    run_box = run.bbox()
    length = run_box.width() - 2 * microns(FILLER_END)
    if length < microns(FILL_MIN):
        continue
    run_box = run_box.enlarged(-microns(FILLER_END), 0)
    count = -(-(length + microns(BAR_GAP)) // (microns(FILL_MAX) + microns(BAR_GAP)))
    piece = (length - (count - 1) * microns(BAR_GAP)) // count // manufacturing_grid * manufacturing_grid
    for index in range(count):
        left = run_box.left + index * (piece + microns(BAR_GAP))
        bars.insert(db.Box(left, run_box.bottom, left + piece, run_box.top))
top.shapes(layout.layer(8, 22)).insert(bars)
print(f"Metal1 over filler cells {bars.area() * dbu * dbu / 1e6:.3f} mm2 in {bars.count()} bars")

# Metal2 to Metal5 between the wires
# Between dense wires the kit's fill fits only 1 um squares 2.5 um apart,
# which left the logic windows under MnFil.h. Here the ground 0.42 um clear
# of the wires is cut into 4 um cells on a 5 um grid, and kept where it is at
# least 1 um wide. A cell that stays whole becomes a 3.2 um square, so open
# ground stays near 41% and Metal4 well under the 60% global limit, and no
# gap is left that the kit's squares could fill. Pieces that end up closer
# than 0.42 um, or narrower than 1 um across a corner, are dropped. Macros
# and pads are left alone.
GRID_PITCH = 5.0
GRID_CELL = 4.0
OPEN_SQUARE = 3.2
big_cells = set()
blocked = db.Region()
for instance in top.each_inst():
    if instance.cell.name in design_cells and instance.bbox().area() > microns(20.0) ** 2:
        big_cells.add(instance.cell_index)
        blocked.insert(instance.bbox())
blocked.merge()
open_area = inner_area - blocked.sized(microns(1.0))

# TRANS and NoMetFiller keep-outs (MnFil.d)
open_area -= layer_region(26, 0).sized(microns(1.0))
open_area -= layer_region(160, 0)

pitch = microns(GRID_PITCH)
cell_size = microns(GRID_CELL)
bounds = open_area.bbox()
cells = db.Region()
for x in range(bounds.left // pitch * pitch, bounds.right, pitch):
    for y in range(bounds.bottom // pitch * pitch, bounds.top, pitch):
        cells.insert(db.Box(x, y, x + cell_size, y + cell_size))
cells &= open_area
whole_cell = cell_size * cell_size
shrink = (cell_size - microns(OPEN_SQUARE)) // 2
half_width = microns(FILL_MIN) // 2

for layer_number in (10, 30, 50, 67):
    wires = layer_region(layer_number, 0, big_cells) + layer_region(layer_number, 2, big_cells)
    wires.merge()
    free = open_area - wires.sized(microns(WIRE_SPACE)) - layer_region(layer_number, 23)
    pieces = (free & cells).sized(-half_width).sized(half_width)
    whole = pieces.with_area(whole_cell, whole_cell + 1, False)
    pieces = pieces.with_area(whole_cell, whole_cell + 1, True) + whole.sized(-shrink)
    markers = pieces.width_check(microns(FILL_MIN)).polygons(1) + pieces.space_check(microns(FILL_SPACE)).polygons(1)
    dropped = pieces.interacting(markers)
    pieces -= dropped
    top.shapes(layout.layer(layer_number, 22)).insert(pieces)
    print(f"Metal {layer_number}: {pieces.area() * dbu * dbu / 1e6:.3f} mm2 in {pieces.count()} pieces,"
          f" {dropped.count()} dropped")

# TopMetal2 keep-out beside wide lines
# The kit's TopMetal fill keeps 3 um from TopMetal2. A fill column beside a
# strap or ring wider than 5 um is held 5 um off it instead (TM2.bR), by a
# TopMetal2 nofill shape that the kit's fill honours.
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
topmetal2 = layer_region(134, 0).merged()
wide = topmetal2.sized(-microns(WIDE_LINE / 2)).sized(microns(WIDE_LINE / 2))

# The pad ring's TopMetal2 buses turn the corners at 45 degrees, and sizing
# such edges moves them off the 5 nm grid. Those parts are covered by the
# boxes of their trapezoids instead, which stays on the grid.
keep_clear = wide.rectilinear()
for trapezoid in wide.non_rectilinear().decompose_trapezoids_to_region().each():
    outline = trapezoid.bbox()
    keep_clear.insert(db.Box(outline.left // manufacturing_grid * manufacturing_grid,
                             outline.bottom // manufacturing_grid * manufacturing_grid,
                             -(-outline.right // manufacturing_grid) * manufacturing_grid,
                             -(-outline.top // manufacturing_grid) * manufacturing_grid))
keep_clear = (keep_clear.sized(microns(WIDE_SPACE)) & db.Region(inner_area.bbox())).merged()
top.shapes(layout.layer(134, 23)).insert(keep_clear)
print(f"TopMetal2 nofill beside {wide.count()} wide lines, {keep_clear.area() * dbu * dbu / 1e6:.3f} mm2")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
