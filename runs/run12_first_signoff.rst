Run 12: first whole chip to GDS and first whole sign-off
========================================================

The sources of commit 9740c60 (the RTL of a24b423, macro columns off the core
edges, the table on the column tops, soft edge strips, rebuffer chains
removed after the tree) went through every stage, 8 threads, with a draft of the fill script that
was revised afterwards.
``signoff run signoff/mandrel_chip.toml --record`` then ran every check in
``func``, ``shift`` and ``mbist`` at the slow, typical and fast corners, and
the project's own checks ran on the same database and GDS.

.. image:: images/route_12.png
   :width: 400

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Core setup WNS (slow)
     - Hold WNS (fast)
     - Notes
   * - placement, after repair
     - -0.177 ns, 9 endpoints
     - +0.108 ns
     - ideal clocks, 53.9% over the L
   * - clock tree, after repair
     - -0.343 ns, 7 endpoints
     - -0.043 ns
     - 904 balancing buffers, 227 chained rebuffer cells removed
   * - global route, after ORFS's repair
     - -1.067 ns, 73 endpoints
     - -0.042 ns
     - no overflow, 57 s
   * - detailed route
     -
     -
     - 0 router violations after 6 iterations (471 s); one antenna net,
       repaired in the first round
   * - ECO, before (extracted)
     - -1.411 ns, 14 endpoints
     - +0.014 ns
     -
   * - ECO, after (extracted)
     - -0.522 ns, 19 endpoints
     - +0.030 ns
     - 53 cells added, 234 nets routed again, 26 antenna nets after the
       reroute, 0 after three rounds

Global routing left no overflow::

    Total          2644384        356710           13.49%             0 /  0 /  0

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 22 checks passed, ``crossings`` and
``antenna`` failed, and ``routing``, ``drc``, ``slack``, ``clocks`` and
``electrical`` failed under rows of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, placement, grid, macros,
       parasitics, corners, sdc, constrained, exceptions, goals
     - pass
   * - bench, gatesim, coverage, mutants
     - pass: 17 of 17, 24 of 24 netlist runs, 99.25% of lines and 98.75% of
       branches, mutants 27 of 30 and 18 of 20
   * - lvs
     - pass, 27 of 27 items
   * - power, ir
     - pass: 34.4 mW on the workload, static drop 0.235% (2.8 mV)
   * - crossings
     - fail: the ``DROPPED`` entry also named ``dropped_count_reg[15]``,
       which synthesis no longer merges with the Gray count's top bit. The
       name is taken out of the entry.
   * - antenna
     - fail only because the pending row for antennas found nothing to
       cover: ``check_antennas`` finds no violation. The row is removed.
   * - routing
     - open: ``top_layer``, the 47 signal pads' bond connections on
       TopMetal2 (pending, a limit that misstates the requirements); 0 router
       violations, no open or short
   * - drc
     - open: 3 of 4 items pass, so the Metal1 to Metal5 and TopMetal2
       density and width rules now pass; 40 markers of
       ``topmetal2_nofill_Offgrid``, where the fill script's TopMetal2
       no-fill shapes lie off the 5 nm grid
   * - slack
     - open: setup -0.675 ns in ``func`` and ``mbist`` at the slow corner (20
       endpoints), on ``pipe_req`` through the enables of the line-buffer
       writes; in ``shift`` hold -0.338 ns from ``scan_in[1]`` (5
       endpoints), removal -0.412 ns from ``rst_n`` to the core reset
       synchroniser (2 endpoints), and hold -0.065 ns between ring-bridge
       registers (3 and 12 endpoints at the typical and fast corners)
   * - electrical
     - open: at the slow corner 306 pins over their slew limit, 78 over
       capacitance and 29 over the fanout of 8. The slew and capacitance
       misses are on nets that carry antenna diodes or long broadcast nets
       (``fanout8623`` drives 716 fF to the BIST collars). The fanout misses
       are the first clock buffers behind clock gates, which drive up to 32
       leaf buffers.
   * - clocks
     - open: 13 clock pins over 150 ps of slew at the typical corner (worst
       324 ps on ``write_data[3]``); insertion, tree and port skew pass

Worst setup path at the slow corner (signoff's ``timing/func``)::

    u_core.u_control_registers.pipe_req$_DFFE_PN0P_/Q      165.6 fF  0.706   3.685
    fanout2511/X (sg13g2_buf_4)                            554.6 fF  1.022   7.143
    _48108_/Y (sg13g2_nand2_2)                             337.3 fF  1.728   8.871
    _48118_/Y (sg13g2_nand2_2)                             233.3 fF  1.280  11.130
    u_core.u_line_writer.wen_reg[1]$_DFF_PN0_/D                              11.480
    slack (VIOLATED)                                                         -0.675

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks`` (routed, extracted)
     - fail: skew 0.836 ns at the slow corner in ``func`` and ``shift``
       (0.581 typical, 0.439 fast); insertion at most 3.201 ns; SRAM clock
       pins 0.159 ns ahead of the register mean; hold buffers and planned
       delay cells 2.36% of cell area
   * - ``make final-check``
     - pass, 22 items; utilisation 56.7% over the L reported
   * - ``make scan-shift-final``
     - pass, four chains of 1,223 and 1,224 flops
   * - ``make em``
     - pass
   * - ``make tm2``
     - pass, 191 TopMetal2 parts wider than 5 um, none closer than 5 um over
       50 um
   * - ``make xsim``
     - pass

The skew comes from the branch balancing, which the clock-tree stage does
on estimated wires. On the routed tree the largest gated branch (the
normalizer's 384 partial products) came out at 2.365 to 2.532 ns, while the
CFAR's 388 flops reach 3.201 ns; inside each branch the spread is at most
0.43 ns. The flow reads the ``func`` constraints, where ``scan_in`` and
``rst_n`` carry no hold check and the ring and core domains are asynchronous,
so the repairs never saw the shift-mode hold and removal misses. The floorplan check first
failed on the final database, because hold repair puts delay cells on scan
links, which the chain trace did not follow; it follows them now, and the
starting-utilisation target is only reported on a final database.

Next: balance the branches again on the extracted tree in the ECO (run 13),
give the flow's constraints the tester's input delays on ``scan_in`` and
``rst_n``, split the clock nets behind the gates to a fanout of 8, and put
the TopMetal2 no-fill shapes on the grid.
