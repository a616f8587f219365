Run 13: clock branches balanced again on the routed tree
========================================================

Run 12's routed tree missed the skew limit at the slow corner (0.836 ns)
because the clock-tree stage balanced its branches on estimated wires. In a
copy of run 12's build, the ECO stage got a first step that runs the same
balancing script on the extracted parasitics (``::balance_routed``: no wire
estimate, no moving of long sink wires), inside the incremental global route
so that the new delay buffers are routed with the other changed nets. The
ECO ran twice, from run 12's routed database, with the balancing in both
rounds, 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, extracted)
     - Run 12 ECO
     - Round 1
     - Round 2
   * - Latest branch mean before balancing
     -
     - 3.092 ns
     - 3.289 ns
   * - Delay buffers added
     -
     - 212
     - 180
   * - Cells added, nets routed again
     - 53, 234
     - 276, 401
     - 253, 385
   * - Core setup WNS after the round
     - -0.522 ns (19 endpoints)
     - -0.380 ns (8)
     - -1.403 ns (20)
   * - Core hold WNS (fast) after the round
     - +0.030 ns
     - -0.056 ns (11)
     - -0.012 ns (3)

``make clocks`` on the database and SPEF of round 1 passes every section::

    func   slow     core_clk    4133      2.915 / 3.160 / 3.410    20      2.838 / 2.916 / 2.976   0.572   -0.245  PASS
    shift  slow     core_clk    4894      2.915 / 3.161 / 3.410    20      2.838 / 2.916 / 2.976   0.572   -0.245  PASS
    hold buffers 694 cells 11333 um2 (1.57%), planned delay cells 360 cells 5879 um2 (0.82%), together 2.39% ...
    CLOCKS PASS: 24 sections and the hold-buffer share within the limits

Skew fell from 0.836 to 0.572 ns and the SRAM clock pins now lead the
register mean by 0.245 ns, inside the planned 0.2 to 0.3 ns. Insertion rose
from 3.201 to 3.410 ns, under the 3.5 ns limit.

The second round made things worse. The delay buffers of round 1 had no
extracted wires when they were measured, so once routed they came out late,
the latest branch moved from 3.092 to 3.289 ns, and balancing everything to
it again would have pushed the tree toward the 3.5 ns limit and cost setup
(-1.403 ns). That round was stopped before its GDS. The ECO keeps the
balancing in its first round only, and a second round repairs without it
(run 14).
