# Fill shapes inside the pad ring and SRAM outlines, counted on a GDS

import argparse
import os
import re
import sys

import klayout.db as kdb

PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
SRAM_CELLS = ("RM_IHPSG13_1P_",)

# The flow fills Metal5 over the SRAMs, which is allowed while the macros
# themselves draw nothing on Metal5.
ALLOWED = {("SRAMs", "Metal5"): (67, 0)}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="mandrel_chip")
parser.add_argument("--srams", type=int, required=True, help="SRAM instances expected")
parser.add_argument("--pads", type=int, required=True, help="sg13g2_IOPad instances expected")
arguments = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
layer_properties = os.environ.get("FILL_LAYER_PROPERTIES",
                                  os.path.join(flow_home, "platforms/ihp-sg13g2/sg13g2.lyp"))


def fail(message):
    print(f"FILL FAIL: {message}")
    sys.exit(1)


# fill layers of the kit
if not os.path.isfile(layer_properties):
    fail(f"missing input {layer_properties}")
fill_layers = {}
for name, layer, datatype in re.findall(r"<name>(\w+)\.filler</name>\s*<source>(\d+)/(\d+)",
                                        open(layer_properties).read()):
    fill_layers[(int(layer), int(datatype))] = name
if not fill_layers:
    fail(f"no filler layers in {layer_properties}")

if not os.path.isfile(arguments.gds):
    fail(f"missing input {arguments.gds}")
layout = kdb.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
named = [cell for cell in tops if cell.name == arguments.top]
if named:
    top = named[0]
elif len(tops) == 1:
    top = tops[0]
else:
    fail(f"{arguments.gds} has {len(tops)} top cells and none is {arguments.top}")

# outlines
# Only instances placed in the top cell count, because the SRAMs hold
# subcells whose names start the same way.
groups = {"pad ring": kdb.Region(), "SRAMs": kdb.Region()}
group_cells = {"pad ring": set(), "SRAMs": set()}
instances = {"pads": 0, "pad fillers and corners": 0, "SRAMs": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(PAD_CELLS):
        group = "pad ring"
        instances["pads" if name.startswith("sg13g2_IOPad") else "pad fillers and corners"] += 1
    elif name.startswith(SRAM_CELLS):
        group = "SRAMs"
        instances["SRAMs"] += 1
    else:
        continue
    groups[group].insert(instance.bbox())
    group_cells[group].add(instance.cell_index)
black_box_cells = set().union(*group_cells.values())
print("FILL outlines: " + ", ".join(f"{count} {kind}" for kind, count in instances.items()))
if instances["SRAMs"] != arguments.srams:
    fail(f"found {instances['SRAMs']} SRAM instances, expected {arguments.srams}")
if instances["pads"] != arguments.pads:
    fail(f"found {instances['pads']} pad instances, expected {arguments.pads}")


def draws_on(cells, drawn):
    index = layout.find_layer(kdb.LayerInfo(*drawn))
    return index is not None and any(not layout.cell(cell).begin_shapes_rec(index).at_end() for cell in cells)


# fill shapes overlapping an outline
# The black-box cells' own shapes are skipped. A shape that only touches an
# outline from outside does not count, and every shape counts on its own, not
# merged with its neighbours.
present = [(key, layout.find_layer(kdb.LayerInfo(*key))) for key in sorted(fill_layers)]
present = [(key, index) for key, index in present if index is not None]
if not present:
    fail(f"{arguments.gds} has no fill layer")
for outlines in groups.values():
    outlines.merge()

total = 0
for (layer, datatype), index in present:
    name = fill_layers[(layer, datatype)]
    counts = []
    for group, outlines in groups.items():
        shapes = top.begin_shapes_rec_overlapping(index, outlines.bbox())
        shapes.unselect_cells(list(black_box_cells))
        fill = kdb.Region(shapes)
        fill.merged_semantics = False
        inside = fill.overlapping(outlines).count()
        drawn = ALLOWED.get((group, name))
        if drawn is not None and not draws_on(group_cells[group], drawn):
            counts.append(f"0 in {group} ({inside} allowed, no {name} in the macros)")
            continue
        counts.append(f"{inside} in {group}")
        total += inside
    print(f"FILL {name} {layer}/{datatype}: " + ", ".join(counts))

if total:
    fail(f"{total} fill shape{'s' if total > 1 else ''} inside the pad ring and SRAM outlines")
print(f"FILL PASS: no fill shape inside the outlines on {len(present)} fill layers")
