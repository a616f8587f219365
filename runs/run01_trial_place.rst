Run 01 and 02: first placement of the full chip
===============================================

The full RTL (four Gaussians, sources of commit 7033058) went through
synthesis, the pad ring, the L-shaped floorplan, macro placement, the grid,
scan replacement and stitching, and placement at 8 threads in about five
minutes. The core box was the plan's first estimate of 1,960 um.

.. image:: images/place_trial.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 35,199, of which 7,139 ABC buffers, 75 pads and 10 macros
   * - Logic cells without ABC buffers
     - 27,975 (4,351 flops, 360 hold delay cells, 61 clock gates)
   * - Placed cell area
     - 533,987 um2 with 2,889 repair buffers
   * - Utilisation over the L
     - 53.6% (macros 1,295,617 um2, L 3,411,062 um2)
   * - Trial global route
     - no overflow after 13 extra iterations, Metal2 22.9%, Metal3 19.9%

Run 01 stopped after ORFS's placement stage, which repairs only slew and
capacitance. Its worst core path, -2.36 ns, ran from
``u_line_writer.sequence_column`` through five ``sg13g2_buf_1`` fan-out
buffers with slews near 1.1 ns into ``column_rows_valid``::

    fanout4153/X (sg13g2_buf_1)   slew 1.04   delay 0.86
    fanout4152/X (sg13g2_buf_1)   slew 1.12   delay 1.02
    ...
    u_core.u_line_writer.column_rows_valid[2]$_DFF_PN0_/D   -2.36 (VIOLATED)

That is a missing repair, not a deep path, so run 02 added ORFS's placement
timing repair (``3_6_place_repair_timing``) on the same database. It left 18
failing core endpoints, 10 of them the BIST collars' compare::

    u_core.u_line_buffer_4.u_sram.bist_fail$_DFFE_PN0P_/D   7.82   9.83   -2.01 (VIOLATED)
    u_core.u_event_fifo.u_sram.bist_fail$_DFFE_PN0P_/D      7.84   8.13   -0.29 (VIOLATED)
    u_core.u_noise_normalizer.part[142]$_DFF_PN0_/D         7.87   7.94   -0.07 (VIOLATED)

The collar compared all 64 bits of ``A_DOUT`` with the expected pattern and
fed ``bist_fail`` in the same cycle, behind a 6.6 ns read. We now register a
mismatch flag per byte first (commit 0a7167a), and the sequencer samples the
fail flags one cycle later. The other misses were within 0.07 ns.

The event outputs read -5.55 ns (run 01) and -4.49 ns (run 02) because, with
ideal clocks, ``evt_clk`` reaches its pad with no delay while its data pays a
flop and a 16 mA pad into 10 pF. That check is judged after the tree.

Hold at the fast corner was +0.09 ns with ideal clocks. Not checked in these
runs: clock tree, routing, DRC.
