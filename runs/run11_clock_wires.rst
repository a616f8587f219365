Run 11: clock tree estimated on Metal4, global route overflow
=============================================================

This run took the sources of commit a24b423 (each line buffer counting its
own serializer select) with two back-end changes: the macro columns moved
19.68 um off the core's west and east edges, with the strips beside them kept
free of cells, and the clock tree built and balanced with clock wires
estimated on Metal4 (``set_wire_rc -clock -layer Metal4`` before the tree
builder) instead of the platform's mixed estimate. A first attempt also kept
clock nets on Metal4 and Metal5 in global routing, and a second one routed
them on Metal2 to Metal5 again. Both stopped in global routing, 8 threads.

.. image:: images/place_11.png
   :width: 400

Placement met setup (+0.002 ns after repair) and the clock tree came out
earlier, but global routing did not converge::

    [INFO FLW-0950] pad_core_clk: latest branch at 3.234 ns      (run 09: 3.473 ns)
    [INFO FLW-0952] 1010 clock delay buffers inserted            (run 09: 847)
    congestion-25.rpt: 4913 overflowing gcells (clock nets on Metal4 and Metal5)
    congestion-25.rpt: 4655 overflowing gcells (clock nets on Metal2 to Metal5)

In run 09 the same report held 7 gcells at iteration 25. Nearly all the
overflow lies over the top row of macros (line buffers 3 and 7, y 1,179 to
1,371 um), where Metal2 and Metal4 are blocked, and 2,159 of the 4,655 gcells
name a clock net. Counting the nets whose pins lie on both sides of that row
in the two clock-tree databases shows the cause:

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - Clock nets
     - Clock net HPWL (um)
     - Clock nets across the top row
     - Signal nets across the top row
   * - run 09 (platform estimate)
     - 2,106
     - 181,653
     - 17
     - 366
   * - run 11 (Metal4 estimate)
     - 2,257
     - 291,226
     - 223
     - 391

With the cheaper wires the tree builder made long trunk nets from the top of
the spine to its south end and across the macro rows, for example
``clknet_5_10_0_core_clk_core_regs`` from (1,268, 1,480) to six leaf buffers
near (1,240, 380). The two passages of 77 um beside the table, narrower than
in run 09 because the columns stood off the edges, could not take them.

Fix for the next run: the clock tree goes back to the platform's estimate
throughout. A start of run 12 that kept Metal4's wires for the branch
balancing only was stopped after the tree: Metal4's higher capacitance per um
put 237 clock sinks over the 0.2 ns slew aim (218 of them got a buffer of
their own) and the latest branch at 3.685 ns. The table stands on the column
tops so that the whole spine is open at the top macro row, and global route
gets 50 congestion iterations and may hand a few gcells of overflow to the
detailed router. Not run: detailed routing and everything after it.
