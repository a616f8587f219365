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
