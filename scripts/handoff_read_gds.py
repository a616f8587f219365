# Hand-off GDS read back against the chip abstract

import os
import re
import sys

import klayout.db as kdb

gds, lef = sys.argv[1], sys.argv[2]
top_name = os.environ.get("HANDOFF_TOP", "mandrel_chip")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
layer_map = os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.map")
failed = 0


def result(ok, item, text):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    failed += 0 if ok else 1


for path in (gds, lef, layer_map):
    if not os.path.isfile(path):
        print(f"FAIL inputs: missing {path}")
        sys.exit(1)

# outline and pins of the abstract
text = open(lef).read()
macro = re.search(rf"MACRO {top_name}\b(.*?)END {top_name}\b", text, re.S)
if macro is None:
    print(f"FAIL inputs: {lef} holds no macro {top_name}")
    sys.exit(1)
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1)).groups())
pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
    layer = None
    for line in pin.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(pin.group(1), []).append((layer, *(float(word) for word in words[1:5])))

# drawn layers of the map
drawn = {}
for line in open(layer_map):
    words = line.split()
    if len(words) >= 4 and "NET" in words[1].split(","):
        drawn[words[0]] = (int(words[2]), int(words[3]))

# top cell and outline
layout = kdb.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [top_name], "gds_top", f"top cells {tops}")
if top_name not in tops:
    sys.exit(1)
top = layout.cell(top_name)
box = top.dbbox()
die = kdb.DBox(0, 0, width, height)
result(box == die, "gds_outline", f"{box} against the abstract's {die}")

# pins on drawn metal
# Every pin rectangle of the abstract must lie wholly on metal of its layer
# in the GDS, the bond pads of the pad ring.
dbu = layout.dbu
uncovered = []
for name, rects in sorted(pins.items()):
    for layer_name, x0, y0, x1, y1 in rects:
        layer = layout.find_layer(kdb.LayerInfo(*drawn.get(layer_name, (-1, -1))))
        rect = kdb.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))
        metal = kdb.Region(top.begin_shapes_rec_touching(layer, rect)) if layer is not None else kdb.Region()
        if not (kdb.Region(rect) - metal).is_empty():
            uncovered.append(f"{name} on {layer_name} at ({x0}, {y0})")
count = sum(len(rects) for rects in pins.values())
result(count > 0 and not uncovered, "gds_pins",
       f"{count} pin rectangles of {len(pins)} pins, {len(uncovered)} not on drawn metal {uncovered[:4]}")

if failed:
    print(f"handoff_read_gds: {failed} failed")
    sys.exit(1)
