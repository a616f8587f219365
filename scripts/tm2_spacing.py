# TopMetal2 spacing beside wide lines (the kit's TM2.bR), measured on a GDS

import os
import re
import sys

import klayout.db as kdb

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
gds = sys.argv[1] if len(sys.argv) > 1 else os.environ.get(
    "TM2_GDS", os.path.join(root, "build/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.gds"))
layer_map = os.environ.get("TM2_LAYER_MAP", os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.map"))
layer_properties = os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.lyp")


def fail(message):
    print(f"TM2 FAIL: {message}")
    sys.exit(1)


# layer and datatype
# The map gives the drawn layer as the one that holds nets, and the layer
# properties must call the same pair TopMetal2.drawing.
if not os.path.isfile(layer_map):
    fail(f"missing input {layer_map}")
drawn = None
for line in open(layer_map):
    words = line.split()
    if len(words) >= 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
        drawn = (int(words[2]), int(words[3]))
if drawn is None:
    fail(f"no TopMetal2 NET entry in {layer_map}")
if os.path.isfile(layer_properties):
    match = re.search(r"<name>TopMetal2\.drawing</name>\s*<source>(\d+)/(\d+)", open(layer_properties).read())
    if match is None or (int(match.group(1)), int(match.group(2))) != drawn:
        fail(f"{layer_properties} does not give TopMetal2.drawing as {drawn[0]}/{drawn[1]}")

if not os.path.isfile(gds):
    fail(f"missing input {gds}")
layout = kdb.Layout()
layout.read(gds)
# The chip's own cell, or the only top cell of a small layout
tops = layout.top_cells()
named = [cell for cell in tops if cell.name == os.environ.get("TM2_TOP", "mandrel_chip")]
if named:
    top = named[0]
elif len(tops) == 1:
    top = tops[0]
else:
    fail(f"{gds} has {len(tops)} top cells and none is {os.environ.get('TM2_TOP', 'mandrel_chip')}, set TM2_TOP")
dbu = layout.dbu

layer = layout.find_layer(kdb.LayerInfo(*drawn))
if layer is None:
    fail(f"{gds} has no layer {drawn[0]}/{drawn[1]}")
metal = kdb.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail(f"{gds} has no TopMetal2 shapes")

# Shrinking and regrowing by half the width leaves the parts that are wider
# than 5 um, and each is then checked against every TopMetal2 shape. The
# check runs unshielded, because the wide parts lie on top of their own
# TopMetal2 and would otherwise shield every measurement.
half = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half).sized(half)
pairs = metal.separation_check(wide, int(round(SPACE_UM / dbu)), shielded=False,
                               min_projection=int(round(RUN_UM / dbu)) + 1)

# Two wide lines give each pair twice, once from either side.
violations = {}
for pair in pairs.each():
    edges = sorted(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)))) for edge in (pair.first, pair.second))
    violations.setdefault(tuple(edges), pair)

print(f"TM2 {top.name}: {metal.count()} TopMetal2 polygons ({drawn[0]}/{drawn[1]}), {wide.count()} parts wider than "
      f"{WIDE_UM:g} um, {len(violations)} closer than {SPACE_UM:g} um over more than {RUN_UM:g} um")
for index, pair in enumerate(sorted(violations.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))):
    if index >= 50:
        print(f"  and {len(violations) - 50} more")
        break
    box = pair.bbox()
    print(f"  {pair.distance() * dbu:.3f} um apart at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"
          f" to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
if violations:
    print(f"TM2 FAIL: {len(violations)} TM2.bR violations in {os.path.basename(gds)}")
    sys.exit(1)
print(f"TM2 PASS: {os.path.basename(gds)}")
