Run 08: first routed trial and first sign-off run
=================================================

A copy of the placed and clock-tree database of the sources of commit 1f42240
(five Gaussians, before the CFAR gate change and the second review's fixes)
went through global routing, antenna repair, detailed routing, fill, GDS
merge, seal ring and front-end fill with the back-end scripts as they stood
while being written (8 threads). Detailed routing reached no violation in
six iterations, in about ten minutes::

    [INFO DRT-0199]   Number of violations = 124.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

.. image:: images/route_trial.png
   :width: 400

``signoff`` then ran its timing, layout and deck groups on that GDS and
database (``--only timing,layout,decks``). The function and logic groups were
left out, because the RTL has changed since those sources. The project's own
checks ran on the same database and GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, macros, parasitics, corners
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass, 33.4 mW on the workload, static drop 0.21% on VDD and 0.20% on
       VSS
   * - lvs
     - pass, 27 of 27 items
   * - slack
     - fail, setup -2.217 ns in ``func`` and ``mbist`` at the slow corner
       (49 endpoints), hold -0.004 ns (fast) and -0.039 ns (``shift``, slow)
   * - electrical
     - fail, 103 pins over their slew limit at the slow corner, 72 over
       capacitance, 23 over the fanout of 8
   * - clocks
     - fail, one clock pin at 255 ps of slew at the typical corner
   * - antenna
     - fail, one net (ratio 336.7 against 200)
   * - routing
     - fail, ``top_layer``: 47 nets above Metal5
   * - drc
     - fail, 3 of 14 items: the metal fill. The own Metal1 fill has 9,720
       shapes wider than the 5 um of M1Fil.a2, and Metal1 to Metal5 and
       TopMetal2 miss their density minimums (M2.j to M5.j global 35%,
       MxFil.h 25% in some 800 um windows, TM2.c 25%); 980 markers where a
       bond pad meets its I/O cell are the kit's and not counted
   * - own clock report (``make clock-report``)
     - pass: core_clk insertion 2.29 to 2.74 ns and skew 0.525 ns over flops
       and SRAM pins at the slow corner, SRAM pins 0.16 ns ahead of the
       register mean, hold buffers 1.00% and planned delay cells 0.85% of
       cell area
   * - own current density (``make em``)
     - pass
   * - own TopMetal2 spacing (``make tm2``)
     - pass, 191 parts wider than 5 um, none closer than 5 um over 50 um

The worst setup path is the serializer select. ``sequence_column`` in the
line writer drives the 4:1 select of all eight line buffers, 128 muxes spread
over both macro columns, through a tree of small buffers, and the last
``sg13g2_a22oi_1`` drives 326 fF into the serializer register::

    u_core.u_line_writer.sequence_column[1]$_DFFE_PN0P_/Q    2.958
    fanout4382/X (sg13g2_buf_2)       279.8 fF  slew 0.730   3.540
    ...
    _65877_/Y (sg13g2_a22oi_1)        326.0 fF  slew 4.173  11.835
    u_core.u_line_buffer_3.pixel[2]$_DFF_PN0_/D                     -2.217 (VIOLATED)

The next fix is in the RTL and not yet made: each line buffer should take its
own copy of the select one cycle earlier, so that the select stays local to
its channel. The capacitance misses are the delay cells of the shared write
bus, each of which drives all eight macros, so the bus needs a buffer after
its delay cell. The
fanout misses are the first clock buffers behind clock gates with 16 to 32
sinks. The 47 nets above Metal5 are the signal pads' connections to their bond
pads on TopMetal2, which the requirements allow; that item is listed in
``signoff/pending`` as a limit that misstates the requirements.

The SRAM clock pins reach 0.16 ns ahead of the register mean at the slow
corner, short of the planned 0.2 to 0.3 ns. Skew and insertion are within
their limits in every mode and corner.
