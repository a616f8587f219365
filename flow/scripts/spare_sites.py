# Spare cluster sites on a routed database
# Clusters go into sites that no cell, blockage or Metal1 signal wire takes,
# so that their cells short no wire that stays. The list that this writes
# names every spare cell, its site and its tie net; eco_spares.tcl builds
# them from it.
import math
import os
import sys

import numpy
import odb

database_path = os.environ["SPARE_SITES_DB"]
list_path = os.environ["SPARE_SITES_LIST"]
reach_um = float(os.environ.get("SPARE_REACH_UM", "140"))

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def fail(message):
    print(f"[ERROR FLW-1040] spare sites: {message}")
    sys.exit(1)


# cluster content
# Five low ties of at most eight loads each hold the 38 low inputs, and the
# high tie holds the flops' resets. Each tie stands in a group with the cells
# that it feeds, so that a group takes one stretch of a row where it can.
groups = [
    [("tielo", "0"), ("tiehi", "0"), ("sdfrbp_1", "0"), ("sdfrbp_1", "1")],
    [("tielo", "1"), ("a22oi_1", "0"), ("mux2_1", "0"), ("inv_2", "0")],
    [("tielo", "2"), ("a21oi_1", "0"), ("o21ai_1", "0"), ("xor2_1", "0")],
    [("tielo", "3"), ("nand2_1", "0"), ("nand2_1", "1"), ("nor2_1", "0"), ("nor2_1", "1")],
    [("tielo", "4"), ("nand2b_1", "0"), ("nor2b_1", "0"), ("inv_2", "1"), ("buf_2", "0")],
]
low_inputs = {
    "sdfrbp_1": ["D", "SCD", "SCE", "CLK"],
    "inv_2": ["A"],
    "buf_2": ["A"],
    "nand2_1": ["A", "B"],
    "nor2_1": ["A", "B"],
    "nand2b_1": ["A_N", "B"],
    "nor2b_1": ["A", "B_N"],
    "a21oi_1": ["A1", "A2", "B1"],
    "o21ai_1": ["A1", "A2", "B1"],
    "a22oi_1": ["A1", "A2", "B1", "B2"],
    "mux2_1": ["A0", "A1", "S"],
    "xor2_1": ["A", "B"],
}
high_inputs = {"sdfrbp_1": ["RESET_B"]}
tie_fanout = 8

masters = {}
for group in groups:
    for cell, _ in group:
        master = db.findMaster("sg13g2_" + cell)
        if master is None:
            fail(f"no master sg13g2_{cell}")
        masters[cell] = master
        inputs = {term.getName() for term in master.getMTerms()
                  if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND")}
        tied = set(low_inputs.get(cell, [])) | set(high_inputs.get(cell, []))
        if cell not in ("tielo", "tiehi") and inputs != tied:
            fail(f"sg13g2_{cell} has inputs {sorted(inputs)}, the tie plan {sorted(tied)}")

# rows
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))

# taken spans per row: cells, blockages and Metal1 signal wires
# A Metal1 shape takes the sites within its width and the layer's spacing.
taken = {y: [] for y in rows}
soft = {y: [] for y in rows}
row_ys = numpy.array(sorted(rows))


def take(x0, y0, x1, y1, spans=taken):
    first = numpy.searchsorted(row_ys, y0 - row_height, side="right")
    for y in row_ys[first:]:
        if y >= y1:
            break
        if y + row_height > y0:
            spans[int(y)].append((x0, x1))


cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    box = inst.getBBox()
    take(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isCore():
        if inst.getName().startswith("spare_"):
            fail(f"{inst.getName()}: the database already holds spare cells")
        cells.append((0.5 * (box.xMin() + box.xMax()) / dbu, 0.5 * (box.yMin() + box.yMax()) / dbu,
                      master.isSequential()))
# Soft keep-outs only hold the global placer off, and the released flow's
# repairs put cells into the core-edge strips beside the columns. Only a
# cluster that no other free site brings within reach of those cells may
# stand there.
for blockage in block.getBlockages():
    box = blockage.getBBox()
    take(box.xMin(), box.yMin(), box.xMax(), box.yMax(), soft if blockage.isSoft() else taken)

metal1 = db.getTech().findLayer("Metal1")
spacing = metal1.getSpacing()
wire_shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None or via.getBottomLayer() != metal1:
                    continue
            elif shape.getTechLayer() != metal1:
                continue
            take(shape.xMin() - spacing, shape.yMin(), shape.xMax() + spacing, shape.yMax())
            wire_shapes += 1

# free spans per row, in whole sites of their own row segment, each marked
# whether it lies in a soft keep-out
def subtract(spans, blocked):
    pieces = []
    for x0, x1 in spans:
        position = x0
        for b0, b1 in sorted(blocked):
            if b1 <= position or b0 >= x1:
                continue
            if b0 > position:
                pieces.append((position, b0))
            position = max(position, b1)
        if position < x1:
            pieces.append((position, x1))
    return pieces


free = {}
for y, segments in rows.items():
    aligned = []
    for x0, x1, orient in segments:
        open_spans = subtract([(x0, x1)], taken[y])
        soft_spans = subtract(open_spans, [(x0, x1) for x0, x1 in subtract([(x0, x1)], soft[y])])
        for in_soft, spans in ((False, subtract(open_spans, soft[y])), (True, soft_spans)):
            for start, end in spans:
                start = x0 + -(-(start - x0) // site_width) * site_width
                end = x0 + ((end - x0) // site_width) * site_width
                if end - start >= 4 * site_width:
                    aligned.append([start, end, orient, in_soft])
    free[y] = aligned
print(f"[INFO FLW-1041] {len(cells)} core cells, {wire_shapes} Metal1 wire shapes,"
      f" {sum(len(spans) for spans in free.values())} free spans")

# pair channels
# The line buffers stand in facing pairs, and a channel is the gap between a
# pair's mirrored lower macro and its upper one.
buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == "RM_IHPSG13_1P_512x64_c2_bm_bist"]
if len(buffers) != 8:
    fail(f"expected 8 line buffers, found {len(buffers)}")
channels = []
for lower in [inst.getBBox() for inst in buffers if inst.getOrient() == "MX"]:
    uppers = [upper for upper in [inst.getBBox() for inst in buffers if inst.getOrient() == "R0"]
              if upper.xMin() == lower.xMin() and upper.yMin() > lower.yMax() and upper.yMin() - lower.yMax() < 150 * dbu]
    if uppers:
        upper = min(uppers, key=lambda box: box.yMin())
        channels.append((lower.xMin() / dbu, lower.yMax() / dbu, lower.xMax() / dbu, upper.yMin() / dbu))
channels.sort(key=lambda box: (box[0], box[1]))
if len(channels) != 4:
    fail(f"expected 4 pair channels, found {len(channels)}")


# targets
# Three clusters stand in each channel, one in the middle of each third.
targets = []
for x0, y0, x1, y1 in channels:
    for third in range(3):
        targets.append(("channel", x0 + (third + 0.5) * (x1 - x0) / 3, 0.5 * (y0 + y1)))

# cell positions
cell_x = numpy.array([cell[0] for cell in cells])
cell_y = numpy.array([cell[1] for cell in cells])
cell_flop = numpy.array([cell[2] for cell in cells])

# cluster placement
# A group goes whole into the nearest free span that holds it, at the span's
# end nearest the target, and is split into single cells only where no span
# within reach holds it.
def free_near(x, y, radius, allow_soft):
    spans = []
    for row_y in row_ys:
        centre_y = (row_y + 0.5 * row_height) / dbu
        if abs(centre_y - y) > radius:
            continue
        for span in free[int(row_y)]:
            if span[3] and not allow_soft:
                continue
            x0, x1 = span[0] / dbu, span[1] / dbu
            dx = 0 if x0 <= x <= x1 else min(abs(x - x0), abs(x - x1))
            distance = math.hypot(dx, centre_y - y)
            if distance <= radius:
                spans.append((distance, int(row_y), span))
    spans.sort(key=lambda entry: entry[0])
    return spans


def put(units, x, y, allow_soft):
    global free
    saved = {row_y: [list(span) for span in spans] for row_y, spans in free.items()}
    placed = []
    # The core-edge strips are 36 sites wide, narrower than a scan flop, so a
    # cluster for their cells takes its flops from the nearest wider rows.
    radii = (15.0, 30.0, 45.0, 60.0) + ((80.0, 100.0, 130.0, 160.0) if allow_soft else ())
    for radius in radii:
        pending = []
        for unit in units:
            width = sum(masters[cell].getWidth() for cell, _ in unit)
            for _, row_y, span in free_near(x, y, radius, allow_soft):
                if span[1] - span[0] < width:
                    continue
                start = min(max(round(x * dbu) - width // 2, span[0]), span[1] - width)
                start = span[0] + ((start - span[0]) // site_width) * site_width
                position = start
                for cell, index in unit:
                    placed.append((cell, index, position, row_y, span[2]))
                    position += masters[cell].getWidth()
                row_spans = free[row_y]
                row_spans.remove(span)
                if start - span[0] >= 4 * site_width:
                    row_spans.append([span[0], start, span[2], span[3]])
                if span[1] - position >= 4 * site_width:
                    row_spans.append([position, span[1], span[2], span[3]])
                break
            else:
                pending.append(unit)
        units = [[cell] for unit in pending for cell in unit] if radius >= 30.0 else pending
        if not units:
            return placed
    free = saved
    return None


clusters = []


def add_cluster(kind, x, y):
    placed = put(groups, x, y, False)
    if placed is None and kind == "reach":
        placed = put(groups, x, y, True)
        kind = "strip"
    if placed is None:
        print(f"[WARNING FLW-1043] no room for a {kind} cluster within reach of ({x:.1f}, {y:.1f})")
        return None
    xs = [(position + 0.5 * masters[cell].getWidth()) / dbu for cell, _, position, _, _ in placed]
    ys = [(row_y + 0.5 * row_height) / dbu for _, _, _, row_y, _ in placed]
    centre = (0.5 * (min(xs) + max(xs)), 0.5 * (min(ys) + max(ys)))
    clusters.append((kind, x, y, centre, placed))
    return centre


for kind, x, y in targets:
    add_cluster(kind, x, y)

# The rest of the L is covered by greedy set cover over candidate sites, one
# cell of each 20 um square: each new cluster goes where it brings the most
# cells still uncovered within the reach. It stands among the cells, and the
# clusters come out about 200 um apart.
nearest = numpy.full(len(cells), numpy.inf)


def cover(centre):
    global nearest
    nearest = numpy.minimum(nearest, numpy.hypot(cell_x - centre[0], cell_y - centre[1]))


for _, _, _, centre, _ in clusters:
    cover(centre)

bin_um = 20.0
bins = {}
for index, key in enumerate(zip((cell_x // bin_um).astype(int), (cell_y // bin_um).astype(int))):
    bins.setdefault(key, index)
candidates = numpy.array(sorted(bins.values()))
reach_bins = {}
for index, key in enumerate(zip((cell_x // reach_um).astype(int), (cell_y // reach_um).astype(int))):
    reach_bins.setdefault(key, []).append(index)
reach_bins = {key: numpy.array(members) for key, members in reach_bins.items()}


def within(x, y, radius):
    column, line = int(x // reach_um), int(y // reach_um)
    span = int(math.ceil(radius / reach_um))
    near = [reach_bins[(column + dx, line + dy)] for dx in range(-span, span + 1) for dy in range(-span, span + 1)
            if (column + dx, line + dy) in reach_bins]
    near = numpy.concatenate(near)
    return near[numpy.hypot(cell_x[near] - x, cell_y[near] - y) < radius]


covers = [within(cell_x[index], cell_y[index], reach_um) for index in candidates]
gains = numpy.array([int((nearest[members] > reach_um).sum()) for members in covers])
while nearest.max() > reach_um:
    best = int(numpy.argmax(gains))
    index = int(candidates[best])
    centre = add_cluster("cover", float(cell_x[index]), float(cell_y[index]))
    if centre is None:
        farthest = int(nearest.argmax())
        centre = add_cluster("reach", float(cell_x[farthest]), float(cell_y[farthest]))
        if centre is None:
            fail(f"no room for a cluster near the cell at ({cell_x[farthest]:.1f}, {cell_y[farthest]:.1f})")
    cover(centre)
    gains[best] = -1
    for other in numpy.flatnonzero(numpy.hypot(cell_x[candidates] - centre[0], cell_y[candidates] - centre[1]) < 2.2 * reach_um):
        if gains[other] >= 0:
            gains[other] = int((nearest[covers[other]] > reach_um).sum())

# Greedy cover leaves some clusters that others cover in full. They go,
# fewest cells served first, as long as every cell stays within reach.
def distances():
    return numpy.stack([numpy.hypot(cell_x - centre[0], cell_y - centre[1]) for _, _, _, centre, _ in clusters])


table = distances()
keep = numpy.ones(len(clusters), dtype=bool)
while True:
    order = numpy.argsort(table[keep], axis=0)
    kept = numpy.flatnonzero(keep)
    served = numpy.bincount(kept[order[0]], minlength=len(clusters))
    removable = None
    for number in sorted(kept, key=lambda number: served[number]):
        if clusters[number][0] == "channel":
            continue
        others = keep.copy()
        others[number] = False
        if table[others].min(axis=0).max() <= reach_um:
            removable = number
            break
    if removable is None:
        break
    keep[removable] = False
clusters = [cluster for number, cluster in enumerate(clusters) if keep[number]]
nearest = distances().min(axis=0)

# Clusters that serve the most registers get a second one at the centre of
# those registers.
owner = numpy.full(len(cells), -1)
best_distance = numpy.full(len(cells), numpy.inf)
for number, (_, _, _, centre, _) in enumerate(clusters):
    distance = numpy.hypot(cell_x - centre[0], cell_y - centre[1])
    closer = distance < best_distance
    owner[closer] = number
    best_distance[closer] = distance[closer]
served = numpy.bincount(owner[cell_flop], minlength=len(clusters))
dense = float(os.environ.get("SPARE_DENSE_FACTOR", "2.5")) * served.mean()
for number in numpy.flatnonzero(served > dense):
    members = cell_flop & (owner == number)
    centre = add_cluster("registers", float(cell_x[members].mean()), float(cell_y[members].mean()))
    if centre is not None:
        cover(centre)

# list
with open(list_path, "w") as out:
    out.write("# cluster NAME KIND TARGET_X TARGET_Y CENTRE_X CENTRE_Y (um), cell NAME MASTER X Y ORIENT (dbu),"
              " net NAME DRIVER PIN, load NET INSTANCE PIN\n")
    for number, (kind, x, y, centre, placed) in enumerate(clusters):
        out.write(f"cluster c{number:02d} {kind} {x:.2f} {y:.2f} {centre[0]:.2f} {centre[1]:.2f}\n")
        for cell, index, position, row_y, orient in placed:
            out.write(f"cell spare_c{number:02d}_{cell}_{index} sg13g2_{cell} {position} {row_y} {orient}\n")
        # tie nets: the low ties take their groups' low inputs, the high tie the resets
        for group in groups:
            tie = group[0]
            net = f"spare_c{number:02d}_low_{tie[1]}"
            out.write(f"net {net} spare_c{number:02d}_tielo_{tie[1]} L_LO\n")
            loads = [(cell, index, pin) for cell, index in group[1:] for pin in low_inputs.get(cell, [])]
            if len(loads) > tie_fanout:
                fail(f"{net} would drive {len(loads)} pins")
            for cell, index, pin in loads:
                out.write(f"load {net} spare_c{number:02d}_{cell}_{index} {pin}\n")
        net = f"spare_c{number:02d}_high"
        out.write(f"net {net} spare_c{number:02d}_tiehi_0 L_HI\n")
        for cell, index in [cell for group in groups for cell in group]:
            for pin in high_inputs.get(cell, []):
                out.write(f"load {net} spare_c{number:02d}_{cell}_{index} {pin}\n")

kinds = {}
for kind, *_ in clusters:
    kinds[kind] = kinds.get(kind, 0) + 1
print(f"[INFO FLW-1042] {len(clusters)} clusters ({', '.join(f'{count} {kind}' for kind, count in kinds.items())}),"
      f" largest distance from a cell to a cluster {nearest.max():.1f} um")
