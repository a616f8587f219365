Run 15: routed clock balancing and the second whole sign-off
============================================================

Run 13's first ECO round, which balanced the clock branches again on the
extracted tree and repaired on extracted parasitics, became the final
database of run 12's build: final report, GDS merge, seal ring and the
revised fill (commit b408d7a), 8 threads. The ECO round itself ran with 6
threads, in a copy of run 12's build, with the scripts that commit ed9de67
puts in the ``eco`` stage. ``signoff run --record`` then ran every check in
``func``, ``shift`` and ``mbist`` at every corner, from a second checkout
of the project. That checkout had no reference copy of the locked limits
beside it, so ``lock`` compared nothing in this run; the limits file is the
committed one, which run 12 and CI compared.

.. image:: images/route_15.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 15
   * - Core setup WNS, slow corner (signoff)
     - -0.675 ns, 20 endpoints
     - -0.511 ns, 14 endpoints
   * - Hold WNS, ``func``, fast corner (signoff)
     - +0.052 ns
     - -0.024 ns, 3 endpoints
   * - Worst ``shift`` hold and removal, slow corner (signoff)
     - -0.338 ns, -0.412 ns
     - -0.694 ns, -0.874 ns
   * - Clock skew, slow corner (``make clocks``)
     - 0.836 ns
     - 0.572 ns
   * - Clock insertion, slow corner (``make clocks``)
     - 3.201 ns
     - 3.410 ns
   * - SRAM clock pins ahead of the register mean, slow
     - 0.159 ns
     - 0.245 ns
   * - Slew, capacitance, fanout misses, slow corner
     - 306, 78, 29
     - 303, 82, 29
   * - Clock pins over 150 ps, typical corner
     - 13 (324 ps)
     - 13 (323 ps)
   * - DRC
     - 40 off-grid markers
     - no violation
   * - Antenna, crossings
     - fail (a stale pending row, a stale crossing name)
     - pass

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 23 checks passed; ``routing``, ``slack``,
``clocks`` and ``electrical`` failed under rows of ``signoff/pending``; and
``drc`` failed only because the pending row for DRC, which the checkout still
carried, found nothing to cover::

    FAIL  drc          3 of 4 items passed, 2292 s
            fail pending/*: nothing fails under the pending row mandrel_chip:drc: remove the row

The kit's deck (863 rules and density) passes with the revised fill, so the
row is gone from ``signoff/pending``. LVS passes 27 of 27 items, antennas and
crossings pass, IR drop is 0.239% (2.9 mV) and the workload takes 35.0 mW.
The bench, the netlist simulations (24 of 24), coverage (99.25% and 98.75%)
and mutants (27 of 30, 18 of 20) pass as in run 12.

The worst setup path runs from the line writer's sequencer through a
``sg13g2_buf_1`` that the ECO's repair put on a net of 243 fF::

    u_core.u_line_writer.sequence_real[0]$_DFFE_PN0P_/Q      15.2 fF  0.379   3.824
    fanout1956/X (sg13g2_buf_4)                              590.2 fF  0.543   4.726
    fanout8813/X (sg13g2_buf_1)                              243.4 fF  1.038   6.641
    ...
    u_core.u_line_writer.cut_lines[15]$_DFFE_PN0P_/D                          -0.511

The ECO reads extracted parasitics only for the nets that already exist, so
it sizes the buffers of new nets for no wire. The ``shift`` hold and removal
misses grew with the later clock (insertion 3.41 ns against the tester's
2 ns input delay), and the flow never times them.

Own checks on the same database and GDS: ``make clocks`` passes every
section (24 of 24), the floorplan check passes 22 items and reports 56.7%
over the L, the scan shift passes all four chains (1,223 and 1,224 flops),
current density and TopMetal2 spacing pass.

Outline at RTL freeze (um): die (0, 0) to (2,725.76, 2,725.76), core box
(362.88, 362.88) to (2,362.56, 2,362.50), notch (1,695.84, 1,693.44) to
(2,362.56, 2,362.50).

Next: let the ECO estimate the wires of the nets that it makes (or keep its
repairs off the smallest buffers), give the flow's constraints the tester's
input delays on ``scan_in`` and ``rst_n`` so that hold repair covers them,
split the clock nets behind the gates to a fanout of 8, and shorten the
leaf net of the line writer's write-data clock.
