# Fill test layouts: one Metal3 fill square inside an SRAM, and the same
# layout without the SRAM
import os
import sys

import klayout.db as kdb

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PAD = "sg13g2_IOPadIn"
PAD_FILLER = "sg13g2_Filler1000"


def build(with_sram):
    layout = kdb.Layout()
    layout.read(os.path.join(kit, "sg13g2_io/gds/sg13g2_io.gds"))
    layout.read(os.path.join(kit, f"sg13g2_sram/gds/{SRAM}.gds"))
    top = layout.create_cell("FILL_FAULT")

    # pad at the origin, its filler beside it, the SRAM to the right
    pad = layout.cell(PAD)
    top.insert(kdb.DCellInstArray(pad.cell_index(), kdb.DTrans(kdb.DVector(0, 0))))
    top.insert(kdb.DCellInstArray(layout.cell(PAD_FILLER).cell_index(), kdb.DTrans(kdb.DVector(80, 0))))
    sram = layout.cell(SRAM)
    if with_sram:
        top.insert(kdb.DCellInstArray(sram.cell_index(), kdb.DTrans(kdb.DVector(200, 0))))
    sram_box = sram.dbbox().moved(200, 0)

    # fill outside the outlines, some of it touching them
    square = layout.create_cell("FAULT_FILL_CELL")
    square.shapes(layout.layer(30, 22)).insert(kdb.DBox(0, 0, 1, 1))
    top.insert(kdb.DCellInstArray(square.cell_index(), kdb.DTrans(kdb.DVector(sram_box.left - 10, 0)),
                                  kdb.DVector(2.5, 0), kdb.DVector(0, 2.5), 4, 40))
    top.shapes(layout.layer(30, 22)).insert(kdb.DBox(sram_box.left - 1, 50, sram_box.left, 51))
    top.shapes(layout.layer(30, 22)).insert(kdb.DBox(sram_box.left + 10, sram_box.top, sram_box.left + 11,
                                                     sram_box.top + 1))
    top.shapes(layout.layer(126, 22)).insert(kdb.DBox(0, 185, 10, 195))
    top.shapes(layout.layer(1, 22)).insert(kdb.DBox(100, 10, 103, 13))

    # Metal5 over the SRAM, which the check allows
    top.shapes(layout.layer(67, 22)).insert(kdb.DBox(sram_box.left + 20, 20, sram_box.left + 23, 23))

    # the planted square, placed as the kit's filler places its own
    top.insert(kdb.DCellInstArray(square.cell_index(), kdb.DTrans(sram_box.center() - kdb.DPoint())))

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    return layout


build(True).write(sys.argv[1])
build(False).write(sys.argv[2])
