# Own fill, ahead of the kit's metal fill

import klayout.db as db

# Fill tile, in um: a 4.8 um Activ square crossed by two GatPoly bars
# With the two side by side, Activ and GatPoly passed their global minimums
# by only 1.0 and 0.2 points in run 15, so the bars now cross the square. The
# kit's fill rules allow that with a 0.18 um end cap (GFil.j), and its
# spacing rules to GatPoly and Activ (AFil.c, GFil.d) count drawn shapes
# only. The tile gives 68% Activ and 48% GatPoly, against 42% and 22% before.
# Spacing: 0.6 and 1.45 um between squares (AFil.b), 0.85 um between the ends
# of neighbouring bars and 0.9 um between the bars of a square (GFil.c), and
# 0.3 um end caps.
TILE_WIDTH = 6.25
TILE_HEIGHT = 5.4
ACTIV_BOX = (0.725, 0.3, 5.525, 5.1)
GATPOLY_BOXES = ((0.425, 0.75, 5.825, 2.25), (0.425, 3.15, 5.825, 4.65))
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


# pad ring and SRAM outlines
# Sign-off treats the pad cells (the pads, the pad ring's fillers and its
# corners) and the SRAMs as black boxes, so no fill goes inside their
# outlines, with one exception. Over the SRAMs Metal5 gets the kit's fill,
# because the macros draw nothing above Metal4 and our own grid alone covers
# only 19% of them on Metal5. Without that fill the 800 um windows over the
# west column fall to 25.4% against the 25% minimum (MnFil.h). TopMetal1
# and TopMetal2 have no window rule and keep clear of the SRAMs.
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
SRAM_CELLS = ("RM_IHPSG13_1P_",)
manufacturing_grid = microns(0.005)


def outward_to_grid(outline):
    return db.Box(outline.left // manufacturing_grid * manufacturing_grid,
                  outline.bottom // manufacturing_grid * manufacturing_grid,
                  -(-outline.right // manufacturing_grid) * manufacturing_grid,
                  -(-outline.top // manufacturing_grid) * manufacturing_grid)


pad_ring = db.Region()
srams = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(PAD_CELLS):
        pad_ring.insert(outward_to_grid(instance.bbox()))
    elif name.startswith(SRAM_CELLS):
        srams.insert(outward_to_grid(instance.bbox()))
if pad_ring.is_empty() or srams.is_empty():
    raise SystemExit(f"found {pad_ring.count()} pad ring cells and {srams.count()} SRAMs in {input}")
print(f"black boxes: {pad_ring.count()} pad ring cells, {srams.count()} SRAMs")
pad_ring.merge()
srams.merge()
black_boxes = (pad_ring + srams).merged()

# area inside the seal ring
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
if seal.is_empty():
    raise SystemExit("no seal ring (EdgeSeal 39/0) in " + input)
openings = db.Region(seal.bbox()) - seal
interior = max(openings.each(), key=lambda polygon: polygon.area())
# The notch gets fill like the rest of the die, because the 800 um density
# windows over it must reach 25% on every metal.
inner_area = db.Region(interior).sized(-microns(SEAL_MARGIN))

# every placed cell of the design is kept clear, the black boxes with them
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
for bar in GATPOLY_BOXES:
    tile.shapes(layout.layer(5, 22)).insert(box(bar))
footprint = db.Box(0, 0, microns(TILE_WIDTH), microns(TILE_HEIGHT))
top.fill_region(fill_area, tile.cell_index(), footprint, None)
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"Activ and GatPoly fill in {tiles} tiles, {tiles * box(ACTIV_BOX).area() * dbu * dbu / 1e6:.3f} mm2 of Activ")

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
# gap is left that the kit's squares could fill. On Metal2 a whole cell stays
# 4 um (64%), because the pad ring, which holds a fifth of the die, gets no
# Metal2 fill and its pads draw little Metal2, so 3.2 um squares left the
# global density at 35.4% against 35%. Pieces that end up closer than
# 0.42 um, or narrower than 1 um across a corner, are dropped. Macros, pads
# and bond pads are left alone.
GRID_PITCH = 5.0
GRID_CELL = 4.0
OPEN_SQUARE = {10: 4.0, 30: 3.2, 50: 3.2, 67: 3.2}
big_cells = set()
blocked = black_boxes.dup()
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
half_width = microns(FILL_MIN) // 2

for layer_number in (10, 30, 50, 67):
    wires = layer_region(layer_number, 0, big_cells) + layer_region(layer_number, 2, big_cells)
    wires.merge()
    free = open_area - wires.sized(microns(WIRE_SPACE)) - layer_region(layer_number, 23)
    pieces = (free & cells).sized(-half_width).sized(half_width)
    whole = pieces.with_area(whole_cell, whole_cell + 1, False)
    shrink = (cell_size - microns(OPEN_SQUARE[layer_number])) // 2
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

# kit's fill kept out of the black boxes
# The kit's metal and TopMetal fill honours the nofill datatype of each
# metal, so the outlines go there, the SRAMs' on every metal but Metal5.
for layer_number in (8, 10, 30, 50, 126, 134):
    top.shapes(layout.layer(layer_number, 23)).insert(black_boxes)
top.shapes(layout.layer(67, 23)).insert(pad_ring)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
