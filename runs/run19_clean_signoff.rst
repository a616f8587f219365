Run 19: clean ``make signoff`` with calibrated estimates and timing-driven placement
===================================================================================

``make signoff`` as one command from a clean checkout of commit cabbac0
(build folder empty, 8 threads, the locked limits beside the checkout),
started at 13:43 and recorded with ``signoff run --record``. It carries run
18's changes (``runs/run18_estimates.rst``) with Metal5's capacitance
fitted to extraction, and the global route ending as in run 17.

Flow
----

The flow took 67 minutes to the GDS with seal ring and fill, against 96 in
run 16. The flow's own figures, setup at the slow corner and hold at both,
registers of ``core_clk`` (from the ECO on, extracted as sign-off does):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (endpoints)
     - Hold WNS, slow / fast
   * - Placement, after repair
     - -0.361 ns (20)
     - not repaired before the tree
   * - Tree, after repair
     - -0.635 ns (16)
     - +0.007 / +0.022 ns
   * - Global route, after repair and diodes
     - -1.223 ns (59)
     - +0.041 / -0.178 ns
   * - Routed, extracted, before the ECO
     - -0.524 ns (19)
     - -0.065 / -0.076 ns
   * - ECO repair, before its routing
     - -0.569 ns (10)
     - +0.100 ns (margin met)
   * - ECO, routed and extracted
     - -0.588 ns (10)
     - +0.080 / -0.069 ns; ``shift`` -0.187 ns (1)

Global route ended without overflow (usage 27.1% on Metal2, 24.8% on
Metal3, 9.2% on Metal4, 7.3% on Metal5), and detailed routing without
violation. Before the ECO the routed chip read -0.524 ns where run 17 read -3.091 ns,
and 7 core pins over the slew limit where run 17b ended with 101. The
worst path is no longer the line writer's broadcast but the binomial
column's adder (``window_rows[81]`` to ``quartic[98]``, about 40 cells),
whose launch clock arrives about 0.5 ns after its capture clock; the ECO's
sizing could not move it. The ECO met hold with 0.1 ns of margin before
routing, and routing its 908 new cells and 1,713 changed nets took that
back. It left four nets without wire (``FLW-0962``): three delay nets of
the routed clock balancing (``clock_delay_net_20021715``,
``clock_delay_net_21221727``, ``clock_delay_net_21421729``) and one repair
net (``net21840``); the delay nets join cells a few micrometres apart,
the repair net three pins over about 50 um.

Timing-driven placement kept its own repair_design (overflow below 1),
which removed 3,627 buffers and with them all 360 planned SRAM hold
delays; hold repair made up for them (2,204 hold cells in the final
netlist, 4.73% of the cell area). CI on commit cabbac0 failed on that (``hold_cells: 0 hold_delay
cells in place``), and ``make final-check`` in this run fails on it too.
Commit 3d8792e sets ``GPL_KEEP_OVERFLOW = 0``: CI on that tree placed with
the 360 delays and -0.114 ns after the placement repair.

Sign-off
--------

``signoff run --record`` ended ``SIGNOFF OPEN mandrel_chip (not signed
off): 24 passed; open: routing, lvs, parasitics, slack, electrical``. DRC
with seal ring and fill (2,554 s), antennas, IR drop (0.246%, 2.9 mV),
power (35.2 mW), the clock pins (27 of 27), equivalence, crossings, the
bench (17 of 17), the netlist simulations (24 of 24), mutants (27 of 30
and 18 of 20) and coverage (99.25% and 98.75%) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17b (best before)
     - Run 19
   * - Setup, slow corner
     - -0.918 ns, 10 endpoints
     - -0.331 ns, 8 endpoints (``window_rows[81]`` to ``quartic[98]``)
   * - Event output setup at the board
     - +0.220 ns
     - -0.318 ns (``evt_valid``, 2 endpoints)
   * - Hold, every mode and corner
     - -0.046 ns removal and -0.027 ns hold (``shift``)
     - -0.030 ns (fast, ``write_data[1]`` to an SRAM's ``A_DIN[1]``), ``shift`` -0.155 ns (``scan_in[0]`` to ``u_ring_port.command[6]``)
   * - Slew, capacitance, fanout over, slow
     - 101, 51, 12
     - 5, 3, 0
   * - Routing, LVS, parasitics
     - pass, 27 of 27, pass
     - four nets open, 26 of 27, four nets without parasitics
   * - Antennas
     - 2 nets over
     - pass
   * - Insertion, skew, SRAM lead, slow (``make clocks``)
     - 3.054, 0.651, 0.248 ns
     - 3.521, 0.723, 0.189 ns
   * - Hold buffers and delay cells
     - 2.44%
     - 4.73% (no planned delay cells)
   * - Standard-cell area
     - 711,544 um2
     - 759,733 um2

Worst setup path at sign-off (func, slow corner), cut to its ends::

    Startpoint: u_core.u_line_window.window_rows[81]$_DFFE_PN0P_
    Endpoint: u_core.u_gaussian_bank.u_binomial_column.quartic[98]$_DFF_PN0_
    slack (VIOLATED) -0.33054 ns; 8 of 11220 endpoints miss, by 1.6 ns in all

The clock tree is worse than run 17b's: timing-driven placement moved the
registers, the tree stage's latest branch rose from 3.157 to 3.267 ns, and
the routed tree ends 0.021 ns over the insertion limit with the SRAM pins
0.189 ns ahead. The own checks: ``make clocks`` fails on insertion, skew
and lead, ``make layers`` on the four unrouted nets and ``make
final-check`` on the missing hold delays; ``make xsim``, ``make pads``,
``make em``, ``make tm2``, ``make fill`` and ``make scan-shift-final``
pass. Of the planted faults, every one but ``layers-fault`` is caught as
its test expects; that one finds the planted TopMetal1 wire but also the
four unrouted nets, where its test expects the planted net alone. The
generated clock report and pad list name the commit as ``cabbac0-dirty``,
since ``signoff run --record`` had written this run's figures into
``runs/signoff.csv`` before they were made.

The whole ``make signoff`` took 128 minutes.

.. image:: images/route_19.png
   :width: 400

Trial 19b: a second ECO round on run 19's first
-----------------------------------------------

Run 19's ECO result was copied as ``6_1_eco1`` and the second round of
commit 3d8792e (extraction, then the ECO without clock balancing) ran on
it, followed by the final report, the GDS merge, seal ring and fill, on 7
threads. This is not a run from a clean checkout.

``signoff run`` then ran slack, electrical, routing, parasitics, clocks
and antenna on it (this copy has no locked limits beside it, so lock did
not run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 19b
   * - Flow's figures after the round, setup / hold fast / ``shift`` hold
     - -0.588 / -0.069 / -0.187 ns
     - -0.583 / +0.076 / +0.076 ns
   * - Setup at sign-off, slow corner
     - -0.331 ns, 8 endpoints
     - -0.328 ns, 7 endpoints
   * - Hold at sign-off, every mode and corner
     - -0.155 ns
     - +0.113 ns
   * - Slew, capacitance over, slow
     - 5, 3
     - 6, 4
   * - Nets without wire
     - 4
     - the same 4
   * - Antennas, clock pins
     - pass, 27 of 27
     - pass, 27 of 27

The second round added 160 cells and routed 423 nets again. It met hold
everywhere and changed setup by 3 ps. The four open nets of the first
round kept no wire: each had one pin taken off and put back before the
incremental route, and the router still left them open, so commit 3d8792e
counts such nets at the start of a round and no longer tries that. The
nets have Metal1 pin shapes only (``rebuffer21841/X on Metal1 ... does not
reach rebuffer21838/A``); why the router passes over them is not found
yet.

What is left, in the order the next run should take it: keep the routed
balancing and the chain removal from leaving nets unrouted (or route such
nets on their own), bring the clock tree back under 3.5 ns with its SRAM
lead (the tree and the timing-driven placement now interact), give the
binomial column's adder its launch and capture clocks closer together,
and the event output's 0.318 ns at the board.
