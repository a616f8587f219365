Run 18: wire estimates scaled to extraction, stopped in global route
====================================================================

Why
---

Run 17b's worst path (-0.918 ns) ran from ``pipe_req`` to the line
writer's write enables through ``sg13g2_buf_1`` and ``sg13g2_buf_2``
drivers on nets of 0.15 to 0.34 pF, and zig-zagged across 0.5 mm of the
core four times (``pipe_req`` at y = 1591 um, its buffers at 1081, 612,
638, 1100 and 650 um). The flow had met setup after the tree (-0.05 ns)
and read -1.28 ns at global route, while the extraction read -3.09 ns
before the ECO.

``scripts/rc_dump.tcl`` and ``scripts/rc_fit.py`` compared the flow's
estimates with sign-off's slow-corner SPEF of run 17b, net by net (signal
nets only):

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Placement estimate, final database
     - Global-route estimate, ``5_1_grt.odb`` with its guides
   * - under 20 fF
     - 1.025 (36,021 nets)
     - 0.847 (35,083 nets)
   * - 20 to 50 fF
     - 1.050 (3,022)
     - 1.102 (2,974)
   * - 50 to 150 fF
     - 1.220 (1,221)
     - 1.433 (599)
   * - over 150 fF
     - 1.363 (259)
     - 1.445 (55)

The figures are extracted over estimated capacitance. The long nets, which
the repairs size their drivers for, were underestimated by a fifth to a
third at placement and by nearly a half at global route. ORFS's
``remove_buffers`` in timing-driven placement was the reason placement was
not timing-driven, since it strips the SRAM wrappers' hold delays.

What changed (commit 7dbe07f)
-----------------------------

* ``flow/scripts/set_rc.tcl`` (``LAYER_PARASITICS_FILE``): signal wires
  x1.25 for placement estimates, Metal2 to Metal5 capacitance x1.4 for
  global-route estimates; clock wires as the platform has them.
* Timing-driven global placement; for that step ``remove_buffers``
  without arguments keeps the 360 hold delays (``global_place_pre.tcl``).
* ``sg13g2_buf_1`` in ``DONT_USE_CELLS``.
* ``repair_design`` to 80% of the slew and load limits (``CAP_MARGIN``,
  ``SLEW_MARGIN`` = 20) at placement, after the tree and at global route,
  and again after the global-route diodes.
* Setup repaired with 0.3 ns of room after the tree and 0.2 ns at global
  route; ECO hold margin 0.1 ns; six antenna rounds after routing.
* Event pads lose any repair buffer ahead of their own drive
  (``event_drive.tcl`` stopped on one in a trial without timing-driven
  placement); delay buffers left without loads by a moved clock-mux input
  are removed.

Results
-------

``make signoff`` from a clean checkout of 7dbe07f (8 threads) stopped
after 44 minutes in global route. A trial from run 17's floorplan with the
same settings but without timing-driven placement ran beside it up to the
tree, and another with timing-driven placement on 7 threads gave the same
figures as run 18 to the last digit.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, slow corner)
     - Run 17
     - Trial, not timing-driven
     - Run 18
   * - Placement, before repair
     - -2.388 ns
     - -2.209 ns
     - -1.674 ns
   * - Placement, after repair
     - -0.196 ns
     - -1.269 ns
     - -0.361 ns
   * - Tree, after repair
     - -0.052 ns
     - -1.099 ns
     - -0.635 ns (16 endpoints)
   * - Global route, repair
     - -1.278 ns
     - not run
     - -2.558 to -2.125 ns (380 endpoints), 13 minutes
   * - Global route, hold at the fast corner
     - met
     - not run
     - -0.153 ns left (833 endpoints found)

Run 17's and run 18's figures are read with different wire estimates, so
only the rows of one column compare with each other; the trial and run 18
share run 18's estimates. Timing-driven placement took placement from
-1.27 to -0.36 ns. After the tree, the worst path is a 40-cell adder of the
binomial column (``window_rows[81]`` to ``quartic[98]``), whose launch
clock arrives 0.5 ns after its capture clock in the tree stage's estimate.

The global route stopped in the antenna repair, in the router:

::

    [INFO GRT-0015] Inserted 208 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_line_buffer_3.shift_clk
    [ERROR GRT-0183] Net _01701_: heap underflow during 3D maze routing.

With every layer at x1.4, short nets read 1.65 times their extracted
capacitance (0.847 x 1.4 over 1), and the repair could not move the worst
path past -2.125 ns. A fit of the SPEF's wire capacitance to each net's
routed length per layer (``rc_fit.py`` on run 17b's DEF, 40,523 signal
nets, least squares with a term per via) gave 0.159, 0.168, 0.170 and
0.201 fF/um on Metal2 to Metal5 and 0.054 fF a via. The platform's figures
for Metal2 to Metal4 lie within 10% of those and Metal5's (0.086 fF/um)
under half, so commit d031647 sets only Metal5 to the fitted figure.

Three trials with the fitted Metal5 on run 18's tree stopped in the new
``repair_design`` after the diodes with EST-0104: with the estimate from
global routing and the incremental route started before the repair (the
order of 7dbe07f), started after it (d031647) and with ``check_antennas``
between the diodes and the estimate (feb2abe). A session on run 18's tree
(global route, diodes, then the repair) showed the two ways it fails:
estimated from global routing, the repair finds the diodes' nets
invalidated (EST-0104); with the incremental route started after the
repair, legalisation crashes in the router's callback (signal 11 in
``GlobalRouter::addDirtyNet``). Started first, with an estimate from
placement after it, the order of the ECO, the repair (13 buffers on 11
nets in that session) and the reroute ran through (commit f6a94b1). In
the whole stage, after its own repairs, the same order then added 75
buffers on 72 nets and the incremental route that followed stopped with
GRT-0232 (routing congestion too high) after 23 minutes. Commit cabbac0
takes the repair out again: the stage ends as in run 17, and the nets that
the diodes load wait for the ECO's ``repair_design``.

Read with ``flow/scripts/set_rc.tcl`` of d031647 (``RC_FILE``), the same
comparison on run 17b gives, extracted over estimated:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Placement (x1.25)
     - Global route (Metal5 fitted)
   * - under 20 fF
     - 0.822
     - 0.821
   * - 20 to 50 fF
     - 0.824
     - 1.007
   * - 50 to 150 fF
     - 0.938
     - 1.218
   * - over 150 fF
     - 0.989
     - 1.180

The fit and these ratios come from run 17b's own nets, so they are no
independent test: the next routed run judges them. Long nets at global
route still read a fifth low, the detours that detailed routing adds.
