# DC current density of the supply grid against the technology LEF (run under openroad -python)

import csv
import glob
import os
import re
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ir_dir = os.environ.get("EM_IR_DIR", os.path.join(root, "build/signoff/mandrel_chip/ir"))
database = os.environ.get("EM_DB", os.path.join(root, "build/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
tech_lefs = [os.environ.get("EM_TECH_LEF", ""),
             os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
             os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")]
report_path = os.environ.get("EM_REPORT", os.path.join(root, "build/checks/em/em_report.txt"))


def fail(message):
    print(f"EM FAIL: {message}")
    sys.exit(1)


# limits
# DCCURRENTDENSITY is in mA per um of width on routing layers and in mA per
# cut on cut layers. A WIDTH table takes the entry of the widest width that
# the wire reaches.
def read_limits(path):
    text = re.sub(r"#.*", "", open(path).read())
    limits = {}
    order = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        kind = kind.group(1) if kind else ""
        if kind in ("ROUTING", "CUT"):
            order.append((name, kind))
        rule = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+(.*?);(\s*VALUE\s+(.*?);)?", body, re.S)
        if not rule:
            continue
        words = rule.group(1).split()
        if words[0] == "WIDTH" and rule.group(3):
            widths = [float(word) for word in words[1:]]
            values = [float(word) for word in rule.group(3).split()]
            limits[name] = (kind, list(zip(widths, values)))
        elif words[0] in ("WIDTH", "CUTAREA"):
            fail(f"{path}: a {words[0]} table without VALUE on layer {name}")
        else:
            limits[name] = (kind, [(0.0, float(words[0]))])
    return limits, order


def limit_at(table, width):
    value = table[0][1]
    for table_width, table_value in table:
        if width >= table_width:
            value = table_value
    return value


tech_lef = next((path for path in tech_lefs if path and os.path.isfile(path)), None)
if tech_lef is None:
    fail("missing input: no technology LEF")
limits, layer_order = read_limits(tech_lef)
if not limits:
    fail(f"no DCCURRENTDENSITY in {tech_lef}")

# The cut layer between two routing layers, from the LEF's layer order.
cut_between = {}
for index in range(1, len(layer_order) - 1):
    below, cut, above = layer_order[index - 1], layer_order[index], layer_order[index + 1]
    if cut[1] == "CUT" and below[1] == "ROUTING" and above[1] == "ROUTING":
        cut_between[(below[0], above[0])] = cut[0]
        cut_between[(above[0], below[0])] = cut[0]

# inputs
# Signoff's ir/NET.current.csv gives the current of each grid resistor in
# amperes, and the database gives each wire's width and each via's cuts.
current_files = sorted(glob.glob(os.path.join(ir_dir, "*.current.csv")))
if not current_files:
    fail(f"missing input: no *.current.csv in {ir_dir} (it comes from a whole signoff run)")
if not os.path.isfile(database):
    fail(f"missing input: {database}")

import odb  # noqa: E402  (only under openroad -python)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
BUCKET = 50.0


def bucket_keys(x_low, y_low, x_high, y_high):
    for i in range(int(x_low // BUCKET), int(x_high // BUCKET) + 1):
        for j in range(int(y_low // BUCKET), int(y_high // BUCKET) + 1):
            yield i, j


# cuts of a via by cut layer
def via_cuts(box):
    cuts = {}
    via = box.getBlockVia() or box.getTechVia()
    if via is None:
        return cuts
    params = via.getViaParams() if hasattr(via, "hasParams") and via.hasParams() else None
    if params is not None:
        cuts[params.getCutLayer().getName()] = params.getNumCutRows() * params.getNumCutCols()
        return cuts
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
    return cuts


# shapes of one supply net, in um, bucketed by layer and place
# A via's metal on its bottom and top layers also carries current along the
# layer, so each via shape is filed as a wire on both.
def net_shapes(net):
    wires = {}
    vias = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            bounds = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                cuts = via_cuts(box)
                for cut_layer in cuts:
                    for key in bucket_keys(*bounds):
                        vias.setdefault((cut_layer, key), []).append(bounds + (cuts,))
                layers = [via.getBottomLayer(), via.getTopLayer()] if via is not None else []
            else:
                layers = [box.getTechLayer()]
            for layer in layers:
                for key in bucket_keys(*bounds):
                    wires.setdefault((layer.getName(), key), []).append(bounds)
    return wires, vias


# every instance outline, for segments inside a kit cell
def cell_outlines():
    cells = {}
    for inst in block.getInsts():
        bounds = inst.getBBox()
        shape = (bounds.xMin() / dbu, bounds.yMin() / dbu, bounds.xMax() / dbu, bounds.yMax() / dbu,
                 inst.getMaster().getName())
        for key in bucket_keys(*shape[:4]):
            cells.setdefault(key, []).append(shape)
    return cells


TOLERANCE = 0.005


def contains(shape, x, y, tolerance):
    return shape[0] - tolerance <= x <= shape[2] + tolerance and shape[1] - tolerance <= y <= shape[3] + tolerance


# Segments inside a pad, an SRAM or a standard cell are the kit cell's own
# metal, which the kit qualifies. They are counted and left out.
def cell_at(cells, x, y):
    for shape in cells.get((int(x // BUCKET), int(y // BUCKET)), []):
        if contains(shape, x, y, TOLERANCE):
            return shape[4]
    return None


def inside_cells(cells, x0, y0, x1, y1):
    first = cell_at(cells, x0, y0)
    return first if first and cell_at(cells, x1, y1) else None


# Every supply net with a grid of its own needs its current file.
named = {os.path.basename(path)[: -len(".current.csv")] for path in current_files}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") and len(net.getSWires()) > 0 and net.getName() not in named:
        fail(f"missing input: {net.getName()}.current.csv in {ir_dir}")

cells = cell_outlines()
results = []
for path in current_files:
    net_name = os.path.basename(path)[: -len(".current.csv")]
    net = block.findNet(net_name)
    if net is None:
        fail(f"{path}: net {net_name} is not in {database}")
    wires, vias = net_shapes(net)
    rows = 0
    misses = []
    unmatched = []
    inside = {}
    layers = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = [cell.strip() for cell in next(reader)]
        if len(header) < 7 or "Current" not in header[-1]:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            if not row:
                continue
            rows += 1
            layer0, x0, y0, layer1, x1, y1 = row[0].strip(), float(row[1]), float(row[2]), \
                row[3].strip(), float(row[4]), float(row[5])
            current_ma = abs(float(row[6])) * 1000.0
            if layer0 == layer1:
                # The widest shape under both ends carries the segment.
                horizontal = abs(y0 - y1) < abs(x0 - x1)
                width = 0.0
                key = (int(x0 // BUCKET), int(y0 // BUCKET))
                for shape in wires.get((layer0, key), []):
                    if contains(shape, x0, y0, TOLERANCE) and contains(shape, x1, y1, TOLERANCE):
                        across = shape[3] - shape[1] if horizontal else shape[2] - shape[0]
                        width = max(width, across)
                if width <= 0.0 or layer0 not in limits:
                    master = inside_cells(cells, x0, y0, x1, y1)
                    if master:
                        inside[master] = inside.get(master, 0) + 1
                    else:
                        unmatched.append(",".join(row))
                    continue
                density = current_ma / width
                limit = limit_at(limits[layer0][1], width)
                where = f"{layer0} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {width:.2f} um wide"
                unit = "mA/um"
                judged = layer0
            else:
                # The via arrays under either node carry the current. The two
                # nodes can also sit on the centre lines of the two straps, a
                # little off the array, and then every array that meets their
                # rectangle widened by 1 um is counted.
                cut_layer = cut_between.get((layer0, layer1))
                cuts = 0
                for margin in (TOLERANCE, 1.0):
                    low_x, high_x = min(x0, x1) - margin, max(x0, x1) + margin
                    low_y, high_y = min(y0, y1) - margin, max(y0, y1) + margin
                    counted = set()
                    for key in bucket_keys(low_x, low_y, high_x, high_y):
                        for shape in vias.get((cut_layer, key), []):
                            under = contains(shape, x0, y0, margin) or contains(shape, x1, y1, margin)
                            meets = shape[0] <= high_x and shape[2] >= low_x and shape[1] <= high_y and shape[3] >= low_y
                            if shape[:4] not in counted and (under if margin == TOLERANCE else meets):
                                counted.add(shape[:4])
                                cuts += shape[4].get(cut_layer, 0)
                    if cuts:
                        break
                if cuts == 0 or cut_layer not in limits:
                    master = inside_cells(cells, x0, y0, x1, y1)
                    if master:
                        inside[master] = inside.get(master, 0) + 1
                    else:
                        unmatched.append(",".join(row))
                    continue
                density = current_ma / cuts
                limit = limit_at(limits[cut_layer][1], 0.0)
                where = f"{cut_layer} at ({x0:.3f}, {y0:.3f}), {cuts} cuts"
                unit = "mA/cut"
                judged = cut_layer
            ratio = density / limit
            text = f"{where}: {density:.4g} {unit} against {limit:g}"
            count, over, worst_ratio, worst_text = layers.get(judged, (0, 0, 0.0, ""))
            if ratio > worst_ratio:
                worst_ratio, worst_text = ratio, text
            layers[judged] = (count + 1, over + (density > limit), worst_ratio, worst_text)
            if density > limit:
                misses.append((ratio, text))
    results.append((net_name, rows, misses, unmatched, inside, layers))

# report
lines = []
failed = False
for net_name, rows, misses, unmatched, inside, layers in results:
    lines.append(f"{net_name}: {rows} segments, {len(misses)} over the limit, {len(unmatched)} with no shape in the database")
    lines.append(f"  {'layer':<10} {'segments':>9} {'over':>6} {'worst':>7}  worst segment")
    for layer, _ in layer_order:
        if layer in layers:
            count, over, worst_ratio, worst_text = layers[layer]
            lines.append(f"  {layer:<10} {count:>9} {over:>6} {100.0 * worst_ratio:>6.1f}%  {worst_text}")
    if inside:
        kinds = ", ".join(f"{count} in {master}" for master, count in sorted(inside.items(), key=lambda item: -item[1])[:6])
        lines.append(f"  {sum(inside.values())} inside kit cells, not judged: {kinds}")
    for ratio, text in sorted(misses, reverse=True)[:20]:
        lines.append(f"  over, {100.0 * ratio:.0f}% of the limit: {text}")
    for row in unmatched[:5]:
        lines.append(f"  no shape: {row}")
    if misses or unmatched or rows == 0:
        failed = True
os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
nets = ", ".join(result[0] for result in results)
if failed:
    print(f"EM FAIL: {nets}, see {report_path}")
    sys.exit(1)
print(f"EM PASS: {nets} within DCCURRENTDENSITY of {os.path.basename(tech_lef)}")
sys.exit(0)
