Run 16a: closure fixes tried on run 15's placement
==================================================

Run 15 left four classes open: setup at the slow corner, hold and removal in
``shift``, slew, load and fanout, and clock-pin slew. Their causes were read
from its reports, and the fixes went into one trial. It started from run
15's placed database (synthesis, floorplan and placement of commit a24b423,
unchanged) and ran the tree, global route, detailed route and the ECO with
the scripts of commit ce72592, on 8 threads. It stopped after the ECO,
because the ECO's result showed a new cause, and the whole chip was then
built again from a clean checkout (run 16).

Causes in run 15 and the fixes tried
------------------------------------

* The ECO read extracted parasitics for the nets that existed, so a net it
  made had no wire at all. Its worst path ran through a ``sg13g2_buf_1``
  driving 243 fF, and 140 of the 303 slew misses sat on antenna diodes of
  such nets (``net8825`` alone, driven by ``fanout8826``, gave 36). The ECO
  now estimates every net from placement under the extracted ones, so the
  repair sees the wires of the nets that it makes, keeps ``sg13g2_buf_1``
  out, and runs ``repair_design`` last.
* The flow repaired only under the ``func`` constraints, where the
  synchronisers sit in the reset path and ``scan_in`` has no hold check. The
  shift misses (removal -0.874 ns on the reset synchronisers, hold -0.694 ns
  from ``scan_in``, -0.19 ns from ``pix_data``) were never seen. A session
  now switches to the ``shift`` constraints and back (``modes.tcl``, checked
  by writing the SDC before and after: the ``func`` file comes back line for
  line), repairs hold there after the tree and in the ECO, and checks
  ``func`` setup again.
* The tree builder's first buffer below a clock gate drove 16 or 32 buffers.
  ``clock_fanout.tcl`` splits every clock net over 8 loads by place (42
  buffers here).
* The latest gated branch (``u_part_gate``, 384 flops) ended 0.94 ns after
  the ungated flops, and balancing delayed every other branch to it, which
  set the insertion delay. The gate now moves up its own path of the tree,
  and the move stays only if the latest branch comes earlier. Moving every
  late gate at once was tried first and made it worse (3.95 ns against
  3.49 ns), because the upper nets then carried long wires to every gate.
  One move stayed::

    [INFO FLW-0955] u_core.u_noise_normalizer.u_part_gate.u_cell moved to net6030, latest branch 3.488 to 3.278 ns
    [INFO FLW-0958] u_core.u_noise_normalizer.u_difference_gate.u_cell stays, on net6030 the latest branch would be at 3.260 ns

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16a
   * - Latest core branch at the tree stage (no derate)
     - 3.488 ns
     - 3.278 ns
   * - Clock insertion, slow corner (``make clocks``)
     - 3.410 ns
     - 2.852 ns
   * - Clock skew, slow corner
     - 0.572 ns
     - 0.559 ns
   * - SRAM pins ahead of the register mean, slow
     - 0.245 ns
     - 0.155 ns
   * - ``shift`` hold, slow corner, after the ECO
     - -0.694 ns (removal -0.874 ns)
     - +0.112 ns, removal met
   * - ``func`` hold, fast corner, after the ECO
     - -0.024 ns (sign-off)
     - +0.049 ns
   * - ``func`` setup, slow corner, after the ECO
     - -0.511 ns (sign-off)
     - -0.790 ns
   * - Clock pins over 150 ps, typical
     - 13 (323 ps)
     - 13 (292 ps)
   * - Hold buffers and planned delay cells
     - 2.39% of cell area
     - 3.04%

The setup figures after the ECO come from a session of their own with one
corner loaded and the ECO's extraction, which gave the same -0.790 ns as the
ECO's own report. Sign-off was not run on this trial.

The setup miss has a new cause. Every one of the 16 failing endpoints lies
in the binomial column, behind a chain of 30 single-load ``rebuffer`` cells
of ``sg13g2_buf_2`` that the ECO's setup repair strung::

    rebuffer9268/X (sg13g2_buf_2)      0.110   7.201
    ...                                 (28 more)
    rebuffer8839/X (sg13g2_buf_2)      0.129  10.742
    _45544_/X (sg13g2_xor2_1)          0.232  10.974
    u_core.u_gaussian_bank.u_binomial_column.quartic[64]$_DFF_PN0_/D   -0.790

Counting single-load chains in each database: 11 cells after the tree (the
tree stage already removes its own), 138 after global route, and 383 after
the ECO. The repair's own figure stopped at -0.380 ns, and the routed chain
came out 0.41 ns worse. The 13 clock pins over 150 ps sit on five leaf nets
whose routed wire runs far round its estimate (1,632 um between a buffer and
five sinks 300 um away, ``clknet_4_9_0`` below the line writer's write
gate).

Fixes that followed
-------------------

* ``setup_repair.tcl`` removes single-load rebuffer chains after every
  rebuffering repair and repairs again without new buffers, after the tree
  and in the ECO, and the global-route stage repairs without rebuffering
  (commit 80b32f2).
* In the ECO, the sinks of a routed clock leaf over 0.13 ns of slew at the
  slow corner get one buffer at their centre before the branches are
  balanced (commit ff1db21). On this trial's database that took the worst
  write-data clock pin from 317 to 110 ps at the slow corner.

The skew (0.559 ns) and the SRAM pins' lead (0.155 ns) still miss the aims
of 0.45 ns and 0.2 to 0.3 ns, and nothing was changed for them.
