# TopMetal2 test layout: two TM2.bR violations and four near misses
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("TM2_FAULT")
metal = layout.layer(134, 0)


def line(x, y, length, width):
    top.shapes(metal).insert(kdb.DBox(x, y, x + length, y + width))


# two 6 um lines 3 um apart over 60 um
line(0, 0, 60, 6)
line(0, 9, 60, 6)

# side by side for 40 um only
line(100, 0, 40, 6)
line(100, 9, 40, 6)

# 4 um lines, not wide
line(200, 0, 60, 4)
line(200, 7, 60, 4)

# 5 um apart
line(300, 0, 60, 6)
line(300, 11, 60, 6)

# a 6 um line beside a 2 um line, 3 um apart over 60 um
line(400, 0, 60, 6)
line(400, 9, 60, 2)

# exactly 5 um wide, which is not wider than 5 um
line(500, 0, 60, 5)
line(500, 8, 60, 5)

layout.write(sys.argv[1])
