Run 23: clean ``make signoff`` with the global-route fixes, finished from its ECO
=================================================================================

``make signoff`` as one command from a clean checkout of commit a78cbc3
(build folder empty, 8 threads, the locked limits beside the checkout),
started at 23:41. It carries the three global-route fixes recorded in
*Runs 20 and 21: opens, event outputs, and a global route that did not
end* (tree without non-default rules, incremental
routes that allow congestion, antenna repair in a session of its own) on
top of the changes after run 19: the ECO's own route for nets left open,
the event registers' load buffers and ``evt_clk`` delay, and the 360
planned hold delays put back after placement.

Flow
----

The run went through global and detailed routing and the ECO's first
round, and stopped in the second round: ``repair_timing`` could not build a
buffer tree for one net whose global route reached only one of its two
pins (``RSZ-0074 Failed to build tree from global routes for pin
'_35647_/Y' and net '_33783_' ... found route to 1 pins, expected 2``).
Commit 6cfc12f repairs setup without new buffers where that happens
(``FLW-0969``); on the same round the last ``repair_design`` then stopped in
the same way on another net (``place12857/X``, ``net12856``), which commit
af5097a leaves out with a warning (``FLW-0970``). Which step leaves such
guides has not been found.

The second round was then run again by hand on the first round's result,
with af5097a's ``eco.tcl`` (the first round took neither of the new paths),
the ECO stage's key was written as ``make`` computes it, and ``RUN_NAME="run
23" make signoff`` went on from there in the same build folder (final
report, GDS, seal ring and fill, sign-off, own checks; 14 threads). So this
is not a run from a clean checkout of one commit: the stages up to the
ECO's first round are a78cbc3's, the second round and what follows are
af5097a's.

The flow's own figures, setup at the slow corner and hold at both,
registers of ``core_clk`` (from the ECO on, extracted as sign-off does):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 23
   * - Placement, after repair (360 hold delays put back)
     - -0.361 ns; hold not repaired
     - -0.883 ns (15); hold +0.123 ns fast
   * - Tree, after repair
     - -0.635 ns (16); +0.007 / +0.022 ns
     - -0.810 ns (15); +0.037 / -0.088 ns
   * - First global route: overflow, time
     - 0 gcells, 141 s
     - 1 gcell (Metal3), 526 s
   * - Global route, after repair and diodes
     - -1.223 ns (59); +0.041 / -0.178 ns
     - -1.329 ns (120); +0.016 / -0.045 ns; 139 diodes, 107 jumpers
   * - Detailed route
     - no violation
     - no violation (stage 38 minutes)
   * - Routed, extracted, before the ECO
     - -0.524 ns (19); -0.065 / -0.076 ns
     - -0.807 ns (38); -0.039 / -0.047 ns
   * - ECO first round, routed and extracted
     - -0.588 ns (10); +0.080 / -0.069 ns
     - -0.783 ns (21); -0.959 / -0.422 ns
   * - ECO second round, before its routing
     - not run in run 19
     - -0.359 ns (7); hold +0.126 / +0.100 ns (margin met)
   * - ECO second round, routed and extracted
     - not run in run 19
     - -0.484 ns (6); +0.151 / +0.053 ns; ``shift`` +0.151 / +0.053 ns

The stage's global-route repair ran 1,365 s and the whole stage 41
minutes; the antenna repair in its own session placed 139 diodes and 107
jumpers and left no violation. The first ECO round balanced the branches
on the extracted tree to a latest branch of 3.731 ns (3.341 ns at the tree
stage), removed 294 rebuffer cells in chains and added 1,090 cells; after
routing them hold read -0.959 ns at the slow corner (136 endpoints), which
the second round repairs.

The second round added 494 cells and routed 1,958 nets again; its antenna
rounds took the 12 nets over the ratio down to none, and no net was left
without wire (no ``FLW-0962``).

Sign-off
--------

``signoff run --record`` ended ``SIGNOFF FAIL mandrel_chip (not signed off): 23 passed; failed: routing, lvs, parasitics, clocks; open: slack, electrical``. Routing, LVS and parasitics failed only because nothing failed under their pending rows, which are now removed. DRC with seal ring and fill passed in 3,474 s; power 35.1 mW; the bench 17 of 17, the netlist simulations 24 of 24, mutants and coverage pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 23
   * - Setup, slow corner
     - -0.331 ns, 8 endpoints
     - -0.220 ns, 3 endpoints (``window_rows[81]`` to ``quartic[98]``)
   * - Event output setup at the board
     - -0.318 ns (``evt_valid``)
     - pass
   * - Hold and removal, every mode and corner
     - -0.030 ns; ``shift`` -0.155 ns
     - pass
   * - Skew at the port registers
     - pass
     - 0.679 ns against 0.5 ns (the nine event registers)
   * - Slew, capacitance, fanout over, slow
     - 5, 3, 0
     - 4, 2, 2
   * - Routing, LVS, parasitics
     - four nets open, 26 of 27, four nets without parasitics
     - pass, pass (27 of 27), pass
   * - DRC with seal ring and fill
     - no violation
     - no violation
   * - Insertion, skew, SRAM lead, slow (``make clocks``)
     - 3.521, 0.723, 0.189 ns
     - 4.222, 1.660, 0.414 ns (fails)

Worst setup path at sign-off (``func``, slow corner), cut to its ends::

    Startpoint: u_core.u_line_window.window_rows[81]$_DFFE_PN0P_
      clock at the launch register 3.1743
    Endpoint: u_core.u_gaussian_bank.u_binomial_column.quartic[98]$_DFF_PN0_
      clock at the capture register 11.4382 (2.9382 in its own period)
      library setup time -0.4879, data arrival 11.0787
    slack (VIOLATED) -0.2197 ns; 3 of 11223 endpoints miss, by 0.5369 ns in all

Port register skew (sign-off ``clocks``)::

    port_skew/func/slow_1p08V_125C/core_clk: 0.67911 ns (at most 0.5),
      u_core.u_event_output.evt_data[6]$_DFFE_PN0P_/CLK at 3.934, mean 3.255;
      9 of 9 port registers over

Own checks: ``make clocks`` fails (``core_clk`` flops from 2.561 to 4.222 ns at the slow corner in ``func``, skew 1.660 ns, SRAM pins 0.414 ns ahead, ``evt_clk`` 3.890 ns; hold buffers and planned delays 5.35%). ``make xsim``, ``make pads``, ``make em``, ``make tm2``, ``make layers``, ``make fill``, ``make final-check`` (359 planned hold delays in place) and ``make scan-shift-final`` pass, and each planted fault is caught as its test expects. The first ``make signoff`` ran 120 minutes to its stop in the ECO, the second round by hand 27 minutes, and the resumed ``make signoff`` 85 minutes on 14 threads, with ``make clocks`` the only own check that failed. The hand-off views were built beside sign-off (``make handoff``); their read-back is described in the integration notes, and it fails on 39 drivers of placement buffers that the hand-off extraction leaves without parasitics.

.. image:: images/route_23.png
   :width: 400

What is left, in the order the next run should take it: one clean
``make signoff`` of the current commit; the event registers' clock, which
arrives late at the south edge; the binomial column's adder, whose launch
clock trails its capture clock and whose last net runs long; and the nets
whose global routes stop the resizer (``RSZ-0074``), which cost the ECO's
last slew and load repair.
