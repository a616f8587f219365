Runs
====

Each row is one flow run that decided something. Setup figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns uncertainty, hold at
the fast corner. Before the clock tree, clocks are ideal. "Core WNS" counts
register-to-register and input paths of every clock. The forwarded-clock
outputs (``evt_data``, ``evt_valid``) are shown apart, because their check is
only meaningful once the tree gives ``evt_clk`` its real delay. Cell area is
standard cells without pads and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Core WNS (ns)
     - Core TNS (ns)
     - Event outputs WNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - 01
     - First placement of the full chip
     - placement, no setup repair
     - -2.36
     - -166.1
     - -5.55
     - +0.09
     - 0 (trial)
     - not run
     - 533,987
   * - 02
     - First placement of the full chip
     - placement with setup repair
     - -2.01
     - -13.7
     - -4.49
     - +0.09
     - not run
     - not run
     - about 534,000
   * - 03
     - Choice of GAUSSIANS
     - synthesis for 3 and 5 Gaussians
     -
     -
     -
     -
     -
     -
     -
   * - 04
     - Placement with five Gaussians
     - placement with setup repair, 5 Gaussians
     - -0.03
     - -0.43
     - -4.48
     - +0.11
     - not run
     - not run
     - 606,400
   * - 05
     - Capture registers at their pins
     - placement with setup repair, capture registers by script
     - -0.004
     - -0.004
     - not reported
     - +0.088
     - not run
     - not run
     - 601,628
   * - 06
     - Mutants and their survivors
     - bench and mutants
     -
     -
     -
     -
     -
     -
     -
   * - 07
     - Placement after the second review's fixes
     - placement with setup repair
     - -0.019
     - -0.019
     - not reported
     - +0.112
     - not run
     - not run
     - 618,736
   * - 08
     - First routed trial and first sign-off run
     - GDS of earlier sources (1f42240), signoff timing, layout, decks
     - -2.217
     - not reported
     - in signoff
     - -0.039 (``shift``)
     - 0
     - fill density and width rules
     - 686,155 after the tree
   * - 09
     - Clock tree and global route of the current sources
     - global route, failed
     - -0.017
     - not reported
     - not reported
     - +0.008
     - 5
     - not run
     - not reported
   * - 10
     - Mutants on the current line buffers
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -
   * - 11
     - Clock tree estimated on Metal4
     - global route, stopped
     - -0.035
     - -0.137
     - not reported
     - +0.018
     - 4,655 at iteration 25
     - not run
     - not reported
   * - 12
     - First whole chip to GDS, first whole sign-off
     - GDS with seal ring and fill, signoff in all modes
     - -0.675
     - -5.151
     - +0.580
     - -0.412 (``shift``)
     - 0
     - 40 (off-grid no-fill shapes)
     - 718,101
   * - 13
     - Clock branches balanced again on the routed tree
     - ECO, two rounds with balancing, stopped before the GDS
     - -1.403 (round 2)
     - -10.059
     - not reported
     - -0.012
     - 0
     - not run
     - not reported
   * - 14
     - A second ECO round without balancing
     - ECO round 2 on run 13's round 1, stopped before the GDS
     - -1.516
     - -11.072
     - not reported
     - +0.017
     - 0
     - not run
     - not reported
   * - 15
     - Routed clock balancing and the second whole sign-off
     - GDS with seal ring and fill, signoff in all modes
     - -0.511
     - -3.363
     - +0.576
     - -0.874 (``shift``)
     - 0
     - 0
     - 720,587
   * - 16a
     - Closure fixes tried on run 15's placement
     - ECO, no sign-off
     - -0.790
     - -5.257
     - not judged
     - +0.049 (``func``, fast); +0.112 (``shift``, slow)
     - 0
     - not run
     - 724,621
   * - 16
     - Whole chip from a clean checkout, ``make signoff`` as one command
     - GDS with seal ring and fill, signoff in all modes, own checks
     - -1.233
     - -5.383
     - +0.187
     - +0.061
     - 0
     - 0
     - 712,615
   * - 17
     - The fixes for run 16, stopped in the ECO's global route
     - ECO (stopped)
     - +0.037 (ECO repair)
     - -
     - not judged
     - not judged
     - 0
     - not run
     - -
   * - 17b
     - The ECO of 792f8c9 on run 17's routed chip
     - GDS, signoff timing, routing, DRC, LVS, antenna
     - -0.918
     - -3.462
     - not read
     - -0.046 (``shift``, removal)
     - 0
     - 0
     - 711,544
   * - 18
     - Estimates scaled to extraction, timing-driven placement (``run18_estimates.rst``)
     - global route (stopped, GRT-0183)
     - -0.635 (tree), -2.125 (global route)
     - -6.63 (tree)
     - not judged
     - -0.153 (global route)
     - not read
     - not run
     - -
   * - 19
     - Clean ``make signoff`` of cabbac0 (``run19_clean_signoff.rst``)
     - GDS with seal ring and fill, signoff in all modes, own checks
     - -0.331
     - -1.600
     - -0.318
     - -0.155 (``shift``)
     - 0
     - 0
     - 759,733
   * - 19b
     - A second ECO round on run 19's first
     - GDS, signoff timing, electrical, routing, parasitics, clocks, antenna
     - -0.328
     - -1.688
     - -0.318
     - +0.113
     - 0
     - not run
     - not read
   * - 20a
     - ECO opens routed, event drive, evt_clk delayed, placer's changes undone (``run20_grt_stall.rst``)
     - global route (stopped in the incremental route)
     - -0.272 (tree)
     - -0.27 (tree)
     - not judged
     - +0.017 (tree)
     - 36 gcells
     - not run
     - -
   * - 21
     - Clean ``make signoff`` of 5e62ad8, hold delays put back after placement (``run20_grt_stall.rst``)
     - global route (not ended in this session)
     - -0.864 (tree)
     - -7.51 (tree)
     - not judged
     - +0.018 (tree)
     - 1 gcell
     - not run
     - -
   * - 21a
     - Run 21's tree, global route without the stage's repair (``run20_grt_stall.rst``)
     - global route (stopped, GRT-0116)
     - -
     - -
     - not judged
     - -
     - 1 gcell
     - not run
     - -
   * - 21b
     - Run 21's tree, Metal3 derated by 0.45 (``run20_grt_stall.rst``)
     - global route (incremental route not ended when recorded)
     - -
     - -
     - not judged
     - -
     - 0 (first route)
     - not run
     - -
   * - 21c
     - Run 21's tree, Metal3 at 0.45 and no repair in the stage (``run20_grt_stall.rst``)
     - global route (incremental route after the diodes not ended when recorded)
     - -
     - -
     - not judged
     - -
     - 0 (first route)
     - not run
     - -
   * - 21d
     - Run 21's tree without clock non-default rules, incremental routes allowing congestion (``run20_grt_stall.rst``)
     - global route (stopped in the antenna repair's incremental route)
     - -2.053 (global route)
     - -67.5 (global route)
     - not judged
     - -
     - 0 (first route), 8 gcells after the repair
     - not run
     - -
   * - 21e
     - As 21d, ten congestion iterations, database saved before the antenna repair (``run20_grt_stall.rst``)
     - global route (stopped as 21d); the repair alone in a new session ends clean in 45 s
     - -
     - -
     - not judged
     - -
     - as 21d
     - not run
     - -
   * - 21f
     - Trial 21e's database through ``grt_antennas.tcl``, detailed route and ECO (``run20_grt_stall.rst``)
     - GDS, signoff timing, electrical, routing, parasitics, clocks, antenna
     - -0.530
     - -1.734
     - not judged
     - -0.146 (``shift`` removal)
     - as 21d
     - not run
     - not read
   * - 22
     - Clean ``make signoff`` of c11d8ac (``run20_grt_stall.rst``)
     - global route (stopped in the antenna repair's incremental route)
     - -1.370 (global route)
     - -44.4 (global route)
     - not judged
     - -0.041 (global route)
     - 0 (first route)
     - not run
     - -
   * - 23
     - ``make signoff`` of a78cbc3, finished from the ECO's second round with af5097a (``run23_clean_signoff.rst``)
     - GDS with seal ring and fill, signoff in all modes, own checks
     - -0.220
     - -0.537
     - pass
     - pass
     - 1 gcell (first route)
     - 0
     - not read
   * - 24
     - Clean ``make signoff`` of ac9254d (``run25_clock_detours.rst``)
     - global route's repair (stopped by hand to give its cores to run 25; to the tree identical to run 23)
     - -
     - -
     - not judged
     - -
     - 1 gcell (first route)
     - not run
     - -
   * - 25a
     - ECO first round on run 23's routed chip, median target with delay removal (``run25_clock_detours.rst``)
     - ECO balancing (stopped on ``GRT-0703``)
     - -
     - -
     - not judged
     - -
     - -
     - not run
     - -
   * - 25b
     - As 25a with the latest branch as target and no removal (``run25_clock_detours.rst``)
     - ECO first round, before its routed figures (stopped)
     - -0.602 (before routing)
     - -6.7 (before routing)
     - not judged
     - -
     - -
     - not run
     - -
   * - 25c
     - As 25b with the setup skew of f0e2f24 (``run25_clock_detours.rst``)
     - ECO first round, repairs (stopped)
     - -
     - -
     - not judged
     - -
     - -
     - not run
     - -
   * - 25
     - Clean ``make signoff`` of fec440c, detoured clock nets routed again (``run25_clock_detours.rst``)
     - GDS with seal ring and fill, signoff in all modes, own checks
     - -0.504
     - -10.77
     - pass
     - -0.047 (``shift``, slow)
     - 1 gcell (first route)
     - 0
     - 767,468
   * - 26
     - Clean ``make signoff`` of f0e2f24 (``run25_clock_detours.rst``)
     - ECO second round (stopped by hand for trial 27)
     - -0.718 (ECO first round, routed)
     - -17.9 (ECO first round, routed)
     - not judged
     - -0.127 (ECO first round, routed)
     - 3 gcells (first route)
     - not run
     - -
   * - 26e
     - ECO second round on run 25's first round with the drivers over their limits buffered (``run25_clock_detours.rst``)
     - ECO second round, routed and extracted
     - -0.597
     - -16.4
     - not judged
     - +0.046 (``shift`` -0.093, slow)
     - -
     - not run
     - -
   * - 27
     - Both ECO rounds of 421ff25's scripts on run 25's routed chip (``run25_clock_detours.rst``)
     - ECO, signoff slack, clocks and electrical on its database
     - +0.128
     - 0
     - pass
     - -0.071 (``shift`` removal, slow)
     - -
     - not run
     - -
   * - 29t
     - Trial 29: both ECO rounds of ff9f4db (hold repairs on the lower estimate) on run 25's routed chip (*Runs 29 and 30*)
     - ECO, signoff slack, clocks and electrical on its database
     - +0.127
     - 0
     - pass
     - +0.116 (``shift`` +0.148, slow)
     - -
     - not run
     - -
   * - 29
     - Clean ``make signoff`` of ff9f4db (*Runs 29 and 30*)
     - ECO second round, stopped by ``ODB-0372``
     - -1.130 (ECO first round, routed)
     - -5.0 (ECO first round, routed)
     - not judged
     - -0.018 (ECO first round, routed; -0.082 at the slow corner in ``func`` and ``shift``)
     - -
     - not run
     - -
   * - 30
     - Clean ``make signoff`` of 08a5b65 (*Runs 29 and 30*)
     - detailed route (stopped by hand: the same ECO stop ahead)
     - -
     - -
     - -
     - -
     - -
     - not run
     - -
   * - 31t
     - Trial 31: the ECO's second round of 4736750 on run 29's first round (*Runs 29 and 30*)
     - ECO second round, signoff slack, clocks and electrical on its database
     - -0.879
     - -3.78
     - pass
     - +0.116 (``shift`` +0.163, slow)
     - -
     - not run
     - -
   * - 32t
     - Trial 32: run 29's tree, global route with buffers far off their nets moved (*Runs 29 and 30*; not committed)
     - global route
     - -2.746 (global-route estimate)
     - -
     - not judged
     - -
     - -
     - not run
     - -
   * - 31
     - Clean ``make signoff`` of 4736750 (*Runs 29 and 30*)
     - GDS with seal ring and fill, signoff in all modes, own checks, ``make handoff``
     - -0.258
     - -0.72
     - pass
     - +0.116
     - 3 gcells (first route)
     - 0
     - 767,177
   * - 33t
     - Trial 33: run 31's routed chip, drivers over their limits buffered before the ECO's repairs (*Runs 29 and 30*; not committed)
     - ECO, signoff slack, clocks and electrical on its database
     - -0.293
     - -0.86
     - pass
     - +0.116
     - -
     - not run
     - -
   * - 34t
     - Trial 34t: f1bea11's working tree (table east of the spine's mouth, buffered clock trunks) on run 31's synthesis (*Runs 34 and 35*)
     - global route
     - -0.278 (global-route estimate; +0.153 after the tree stage)
     - -2.3
     - -
     - +0.050 (global-route stage's repair)
     - 0
     - not run
     - -
   * - 34
     - Clean ``make signoff`` of f1bea11 (*Runs 34 and 35*)
     - GDS with seal ring and fill, signoff in all modes, own checks
     - +0.206
     - 0
     - +0.895
     - +0.121
     - 0
     - 0
     - 740,277
   * - 35t
     - Trial 35t: fcebae3's tree settings (trunk buffers every 600 um, larger sink buffers) on run 34's placement (*Runs 34 and 35*)
     - ECO, ``make clocks``' script on its database
     - +0.173 (ECO first round, routed)
     - 0
     - -
     - +0.062 (ECO first round, routed)
     - 0
     - not run
     - -
   * - 36t
     - Trial 36t: fcebae3's working tree to placement, floorplan check (*Runs 34 and 35*)
     - placement, ``make check``
     - -
     - -
     - -
     - -
     - -
     - not run
     - -
   * - 35
     - Clean ``make signoff`` of 77d53b5 (*Runs 34 and 35*)
     - GDS with seal ring and fill, signoff in all modes (``SIGNOFF PASS``), own checks, ``make handoff``
     - +0.282
     - 0
     - +0.918
     - +0.111
     - 0
     - 0
     - 740,047
   * - 37t
     - Trial 37t: 3f93ffe's tree step (clock buffers and flops moved to their loads' side of the macros) on run 35's placement (*Run 37*)
     - final database, ``make clocks``, ``make final-check``
     - +0.177 (ECO's last round, the flow's extraction)
     - 0
     - -
     - +0.090 (ECO's last round)
     - 0
     - not run
     - 739,502
   * - 37
     - Clean ``make signoff`` of 3f93ffe (*Run 37*)
     - GDS with seal ring and fill, signoff in all modes (``SIGNOFF PASS``), own checks, ``make handoff``, ``signoff run --release``
     - +0.234
     - 0
     - +0.914
     - +0.118
     - 0
     - 0
     - 739,502
   * - 38t1
     - Trial 38t1: the functional ECO (``eco_function.tcl``, each new flop on the nearest clock leaf with room) and one frozen repair round on run 37's final database (*Run 38*)
     - GDS with seal ring and fill, ``mandrel_chip_eco1`` in all modes but with an unfinished bench patch, DRC and LVS apart, ``make clocks``
     - +0.234
     - 0
     - +0.914
     - +0.118
     - not reported (incremental route)
     - 0
     - 741,019
   * - 38t2
     - Trial 38t2: as 38t1, each new flop on the leaf nearest the register tree's mean arrival (*Run 38*)
     - GDS with seal ring and fill, ``mandrel_chip_eco1`` but DRC and LVS, ``make clocks``
     - +0.234
     - 0
     - +0.914
     - +0.118
     - not reported (incremental route)
     - not run
     - 740,928
   * - 38
     - Clean ``make signoff`` of 3997c78: release 1.2 rebuilt and signed off, the ECO on it signed off by ``mandrel_chip_eco1`` (*Run 38*)
     - both GDS with seal ring and fill, signoff of both configurations (``SIGNOFF PASS``), own checks on both chips, ``make handoff`` of the ECO'd chip
     - +0.234
     - 0
     - +0.914
     - +0.118
     - 0 (release 1.2); not reported (the ECO's incremental route)
     - 0
     - 740,928 (739,502 for release 1.2)
   * - 39t
     - Trial 39t: the spare stages (``spare_sites.py``, ``eco_spares.tcl``) on run 38's release 1.3 database (*Run 39*)
     - GDS with seal ring and fill, ``mandrel_chip_eco2`` whole but ``record``, every own check and planted fault
     - +0.233
     - 0
     - not read
     - +0.113
     - not reported (incremental route)
     - 0
     - 765,742
   * - 39
     - Clean ``make signoff`` of 77c5681: release 1.2 rebuilt and signed off, ECO 1 (release 1.3) and ECO 2 (release 1.4, the spare cells) on it, each signed off by its own configuration (*Run 39*)
     - three GDS with seal ring and fill, signoff of three configurations (``SIGNOFF PASS``), own checks on all three chips, ``make handoff`` of release 1.4
     - +0.233
     - 0
     - not read
     - +0.113
     - 0 (release 1.2); not reported (the ECOs' incremental routes)
     - 0
     - 765,742 (740,928 for release 1.3, 739,502 for release 1.2)
   * - 40t
     - Trial 40t: the ECO 3 stages (the saturating counters in metal) on run 39's release 1.4 database, seven routing attempts (*Run 40t*)
     - GDS with seal ring and fill, ``mandrel_chip_eco3`` whole but ``record``, the spare, clock, floorplan and scan checks with the stage's faults
     - +0.233
     - 0
     - not read
     - +0.113
     - not reported (incremental route)
     - 0
     - 765,742
   * - 40
     - Clean ``make signoff`` of 5dee501: releases 1.2 to 1.4 rebuilt, ECO 3 (release 1.5, the saturating counters in metal with 39 spares) on release 1.4, all four signed off by their own configurations (*Run 40*)
     - four GDS with seal ring and fill, signoff of four configurations (``SIGNOFF PASS``), own checks on all four chips, the proofs (one undecided), ``make handoff`` of release 1.5
     - +0.233
     - 0
     - not read
     - +0.113
     - 0 (release 1.2); not reported (the ECOs' incremental routes)
     - 0
     - 765,742 (the same cells as release 1.4)
   * - 41t
     - Trial 41t: releases 1.2 to 1.5 rebuilt from 604b430, then the ECO 4 stages of 52c3890 (release 1.6, the pipeline-reset acknowledge with one spare flop in metal) on that release 1.5 (*Run 41t*)
     - GDS with seal ring and fill, ``mandrel_chip_eco4`` without ``bench``, ``coverage``, ``mutants`` and ``gatesim``, the spare, clock, floorplan and scan checks with the stage's faults
     - +0.233
     - 0
     - not read
     - +0.113
     - not reported (incremental route)
     - 0 (router); sign-off DRC not finished at landing
     - 765,742 (the same cells as release 1.5)
   * - 42
     - Clean ``make signoff`` of 71ae61f on a new machine: releases 1.2 to 1.5 rebuilt and signed off, ECO 4 (release 1.6, the pipeline-reset acknowledge) made again on release 1.5; cut off at the session's landing (*Run 42*)
     - five GDS with seal ring and fill, ``SIGNOFF PASS`` on all five configurations, own checks on releases 1.2 to 1.4, the saturation proofs (two mutant proofs undecided)
     - +0.233
     - 0
     - not read
     - +0.113
     - 0 (release 1.2); not reported (the ECOs' incremental routes)
     - 0 (router); sign-off DRC clean on all five
     - 765,742 (the same cells as release 1.5)
   * - 43
     - Clean ``make signoff`` of 9a022fd: releases 1.2 to 1.6 rebuilt and signed off, with every own check and proof; ``--release`` and ``make handoff`` on release 1.6 (*Run 43*)
     - five GDS with seal ring and fill, ``SIGNOFF PASS`` on all five configurations, release 1.6's hand-off views
     - +0.233
     - 0
     - not read
     - +0.113
     - 0 (release 1.2); not reported (the ECOs' incremental routes)
     - 0 (router); sign-off DRC clean on all five
     - 765,742 (the same cells as release 1.5)
