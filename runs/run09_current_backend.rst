Run 09: clock tree and global route of the current sources
==========================================================

The sources of the placement in run 07 went through the clock tree and
global route with the back-end scripts of commit e5a634e.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Value
   * - Core setup after the tree, placement parasitics
     - -0.017 ns, 3 endpoints
   * - Hold after the tree, fast
     - +0.008 ns core, +0.066 ns pix, +0.054 ns ring
   * - core_clk skew over flops and 20 SRAM pins (limit 0.6 ns)
     - 0.637 ns slow, 0.469 typical, 0.474 fast
   * - core_clk worst insertion (limit 3.5 ns)
     - 3.861 ns slow, 2.761 typical, 2.182 fast
   * - SRAM pins ahead of the register mean
     - 0.236 ns slow, 0.187 ns fast
   * - Hold-buffer share
     - 1.08%, 1.92% with the planned SRAM delay cells
   * - Global route
     - fails with 5 gcells of overflow
       (``[ERROR GRT-0116] Global routing finished with congestion.``)

The clock limits pass on the sources of run 08 with the same scripts (skew
0.510 ns, insertion 3.396 ns at the slow corner), but the larger clock-gated
groups of the current sources (384 and 388 flops behind one gate each) add
levels, so their latest branch arrives at 3.47 ns before any balancing. The
overflow lies in the band beside both line-buffer columns (y about 1,166 to
1,181 um), where nets pass round the macro ends because the columns stand
flush with the core edge. Next: a gap of 10 to 20 um between the columns and
the core edges, an own clock trunk or split gates, and a repair step after
detailed routing. Not run: detailed route, GDS and sign-off of these sources.
