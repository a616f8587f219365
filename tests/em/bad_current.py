# Current files in signoff's ir format, with one VDD TopMetal2 segment at 40 mA/um
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["EM_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
os.makedirs(os.environ["EM_IR_DIR"], exist_ok=True)

for net_name, top_density in (("VDD", 40.0), ("VSS", 1.0)):
    net = block.findNet(net_name)

    # one wire on each of Metal1 and TopMetal2 and one Via4 array
    picked = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if via is not None and via.getBottomLayer().getName() == "Metal4":
                    picked.setdefault("Via4", box)
            elif box.getTechLayer().getName() in ("Metal1", "TopMetal2") and box.getDX() > 20 * box.getDY():
                picked.setdefault(box.getTechLayer().getName(), box)
    missing = {"Metal1", "TopMetal2", "Via4"} - set(picked)
    if missing:
        raise SystemExit(f"no {net_name} shape on {sorted(missing)}")

    rows = []
    for layer, density in (("Metal1", 0.1), ("TopMetal2", top_density)):
        box = picked[layer]
        y = (box.yMin() + box.yMax()) / 2 / dbu
        x = box.xMin() / dbu + 1.0
        width = box.getDY() / dbu
        rows.append(f"{layer},{x:.4f},{y:.4f},{layer},{x + 10.0:.4f},{y:.4f},{density * width / 1000.0:.4e}")
    box = picked["Via4"]
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    rows.append(f"Metal4,{x:.4f},{y:.4f},Metal5,{x:.4f},{y:.4f},1.0e-05")

    with open(os.path.join(os.environ["EM_IR_DIR"], f"{net_name}.current.csv"), "w") as out:
        out.write(header)
        out.write("\n".join(rows) + "\n")
