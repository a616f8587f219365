Run 40t: the saturating counters in metal, trial on release 1.4
===============================================================

Release 1.5 makes the five error counters saturate (*Mandrel-MFD
specification*, section Saturating error counters) and is the first change
of the logic made in metal only, with release 1.4's spare cells. This record
gives trial 40t: the ECO 3 stages run by hand on run 39's release 1.4
database, in the order that ``make`` runs them, up to a sign-off of the
result. It is not a release run. The clean ``make signoff`` of all four
configurations that release 1.5 needs has not been run.

The trial used run 39's build of commit 77c5681, copied into a work folder.
Release 1.4's stages ran again there first, because ``make eco2-sites``
names release 1.3's stage key by its absolute path (*Mandrel-MFD
integration notes*, section Building the releases). The rebuilt
``6_final.odb`` and ``6_final.v`` are byte for byte run 39's, and only the
GDS header's date differs.

Where the term goes
-------------------

Release 1.4's slack at the counters' D pins was read first, from run 39's
sign-off timing (``make counter-slack CHIP=eco2``). The five counters'
flops sit together near the register ring (x = 1,380 to 1,700 um, y = 1,420
to 1,590 um). The increment conditions of ``DROPPED`` and the three line
counters are formed 550 to 800 um west of them, where the capture and line
writer logic sits. Only three clusters lie within 175 um of the counters
(``c28``, ``c22`` and ``c14``), so the fix spreads over ten clusters, and
four pairs of ``inv_2`` repeat the all-ones flags on their way west.

.. list-table:: Release 1.4's arrival at the inputs of each condition (slow corner)
   :header-rows: 1

   * - Counter
     - Inputs of the condition
     - Input that takes the term
   * - ``DROPPED``
     - ``pair_valid`` 3.35 ns, the FIFO's refusal 4.42 ns
     - ``pair_valid``
   * - ``SHORT_LINES``
     - branch 5.43 ns, ``line_active`` term 5.53 ns
     - the branch, with the pipeline reset let through
   * - ``LONG_LINES``
     - not-yet-counted term 3.63 ns, 4.10 and 4.92 ns
     - the not-yet-counted term
   * - ``CUT_LINES``
     - ``slot_written`` 4.86 ns, ``slot_update`` 5.36 ns, length compare
       6.27 ns
     - ``slot_written``
   * - ``EVENTS_LOST``
     - ``event_write`` 3.53 ns, FIFO full 3.87 ns, the drop 4.15 ns
     - the drop (attempt 2 below)

Attempts
--------

Each attempt ran ``make eco3-metal`` on the same release 1.4 database with
8 threads, about 5 minutes for the assignment, the rewiring, the
incremental route and the antenna rounds. The first six each showed one
fault, and each fix went into the next:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Attempt
     - Result
     - Cause and fix
   * - 1
     - 30 gates, spares at the nearest free cell of each type. One antenna
       violation (``events_lost[15]`` into ``spare_c26_nand2_1_1/B``,
       ratio 218 against 200 on Metal4), which six jumper rounds after
       detailed routing left as it was.
     - The nearest spares near the counters were taken, so one input ran
       280 um. The assignment was rewritten to anneal a wire estimate, and
       ``buf_2`` repeaters were added on the westward flags. The jumper
       rounds were cut to two.
   * - 2
     - ``event_write`` broke the antenna rule at two spare inputs (ratio
       448 on Metal4).
     - A tapped net is routed again from its driver, and ``event_write``'s
       flop stands about 500 um south of the counter. The term of
       ``EVENTS_LOST`` went onto the drop, which is formed beside the
       counter.
   * - 3
     - The router stopped with ``DRT-1231`` (a pin without an access point,
       ``cut_lines[8]/SCD``).
     - A jumper pass on the global routes before detailed routing, tried
       here, was taken out again.
   * - 4
     - No antenna violation. Sign-off's ``equiv`` failed four registers
       (``short_lines`` bits 0, 1, 14 and 15).
     - Both terms of ``SHORT_LINES``'s condition carry the pipeline reset,
       which those bits take through them. The term became "not full, or
       the pipeline reset". ``flow/scripts/metal_fix_check.py`` was written
       then: it simulates the fix on the released netlist before routing,
       and it failed on attempt 4's list at the same four flops.
   * - 5
     - ``electrical`` failed: ``_47514_/Y`` drove 9 pins (at most 8).
     - The reset's inverse was taken from ``_12335_``, which already drove
       8. It now comes from ``net15228``, a buffered copy beside the
       condition with 6 loads.
   * - 6
     - One antenna violation (``saturate_dropped_high_n`` into
       ``spare_c66_nand2b_1_0/A_N``, ratio 203.6 against 200).
     - The inverted inputs have the smallest gate of the spare set (0.18
       um2). The assignment now scales each connection by the gate area of
       the input it ends on, charges it 24 times beyond 250 um, and the
       repeaters are pairs of ``inv_2`` (0.48 um2).
   * - 7
     - No routing, antenna or sign-off fault (below).
     - The trial database.

The seventh list took 39 spares in ten clusters. The assignment's log:

::

    spare taps: 4 taps carry their functions
    spare assign: wire estimate 86686 um at the nearest spares, 9001 um annealed
    spare assign: 8467 um of connections, longest 455.7 um
    spare assign: 39 gates in 10 clusters (c13 c14 c18 c22 c27 c28 c33 c41 c42 c66), 8 pins moved, longest reach 455.7 um
    metal fix check: 39 spares, the next state of 162 flops reached, 67 of them outside the counters
    metal fix check: every reached flop follows the rule on 16384 patterns
    [INFO FLW-1060] metal fix: 39 spares, 39 new nets, 96 nets rewired
    [INFO DRT-0199]   Number of violations = 203.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    cell compare: 159099 cells, each with its released master, place, orientation and status

The longest connection (455.7 um) ends on an ``inv_2`` repeater. The
longest into a NAND input is 257 um, and into an inverted input 220 um.

Used spares
-----------

.. list-table:: Used spares of attempt 7 (longest connection of each, um)
   :header-rows: 1
   :widths: 16 30 54

   * - Counter
     - Clusters
     - Spares (function, longest connection)
   * - ``DROPPED``
     - ``c41``, ``c13``, ``c18``, ``c42``
     - ``a21oi_1`` as NAND of bits 14 and 15 (111), ``nand2b_1`` full_n
       (220), two ``inv_2`` (265), ``mux2_1`` gating ``pair_valid`` (191)
   * - ``SHORT_LINES``
     - ``c28``, ``c66``, ``c18``
     - ``nand2_1`` full_n (341), two ``inv_2`` (341, 258), ``nand2b_1``
       full_n or reset (24), ``mux2_1`` gating the branch (119)
   * - ``LONG_LINES``
     - ``c14``, ``c33``, ``c13``, ``c42``
     - two ``nand2_1`` on bits 12 to 15 (149, 137), ``nor2_1`` (113),
       ``nand2_1`` full_n (416), two ``inv_2`` (456), ``nand2b_1`` on the
       not-yet-counted term (57)
   * - ``CUT_LINES``
     - ``c22``, ``c28``, ``c14``, ``c41``, ``c66``, ``c27``
     - eight NAND gates on bit pairs (``nand2_1``, ``a21oi_1``,
       ``o21ai_1``, 115 to 191), four ``nor2_1`` (157 to 217), two NAND
       gates (162, 217), ``nor2_1`` full (291), two ``inv_2`` (291, 96),
       ``nor2b_1`` on ``slot_written`` (106)
   * - ``EVENTS_LOST``
     - ``c28``
     - ``o21ai_1`` as NAND of bits 14 and 15 (72), two ``nor2_1`` (94,
       146), ``inv_2`` (114)

The full list, with every pin, is ``spare_use.txt`` under the stage's
reports. ``make spares CHIP=eco3`` on the trial database read it:

::

    SPARES used: 39 spares listed in .../spare_use.txt
    SPARES ties: 0 of 3091 spare logic inputs not driven by a tie cell of their cluster: PASS
    SPARES tie nets: 471 tie nets, 0 over 8 loads, 0 loads outside their cluster's logic inputs, 3 tie cells unused: PASS
    SPARES outputs: 0 spare logic outputs drive a load outside the list of used spares: PASS
    SPARES used: 39 listed spares, 0 listed pins not on a functional net or driving nothing, 0 listed spares not found: PASS
    SPARES left: spare_c13 14 spare_c14 10 spare_c18 12 spare_c22 10 spare_c27 14 spare_c28 9 spare_c33 15 spare_c41 10 spare_c42 13 spare_c66 14; 69 other clusters keep all their logic cells

Sign-off of the trial
---------------------

``make eco3-trial`` ran sign-off's ``frozen``, ``equiv``, ``rtl``,
``gatesim``, ``antenna``, ``electrical`` and the timing group on attempt
7's database (6 threads, 8 minutes): all 13 checks passed. ``frozen``:

::

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 114

A whole ``signoff run`` of ``mandrel_chip_eco3`` on the same database
(without ``--record``, 10 threads, 00:16 to 01:03) passed 30 checks and
failed only ``record``, as a run without ``--record`` must, with
``rebuilt``, ``levels`` and ``faults`` not applicable. Its bench figures are
release 1.4's (47,348 lines/s, 58 cycles), mutants 90% and 90%, line
coverage 99.26%.

The 96 nets that the stage routed anew are 39 new nets and 57 released
ones, and the router took up released nets beside them up to 114. The
configuration's bound is 150. ``make eco3-bench`` (lock, design, bench,
mutants, coverage) passed on the patched copy, with the new test in the run
of ``malformed``.

.. list-table:: Slack at each counter's D pins, release 1.4 (run 39) and trial 40t
   :header-rows: 1

   * - Counter
     - Setup, slow corner
     - Hold, slow corner
   * - ``DROPPED`` (``pix_clk``)
     - 14.930 to 11.810 ns
     - 0.648 ns, unchanged
   * - ``SHORT_LINES``
     - 2.796 to 1.176 ns
     - 0.711 ns, unchanged
   * - ``LONG_LINES``
     - 2.852 to 1.341 ns
     - 0.670 to 0.730 ns
   * - ``CUT_LINES``
     - 1.157 to 1.039 ns
     - 0.694 to 0.828 ns
   * - ``EVENTS_LOST``
     - 3.299 to 3.191 ns
     - 0.653 to 0.721 ns

The line counters lose up to 1.6 ns where the flag crosses 600 um to the
condition, and keep more than 1 ns. ``CUT_LINES``'s worst path, through the
length compare, is where it was, and loses 0.12 ns.

.. list-table:: Chip figures, release 1.4 (run 39) and trial 40t
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Trial 40t
   * - Setup, slow corner
     - +0.233 ns
     - +0.233 ns
   * - Hold, fast corner
     - +0.113 ns
     - +0.113 ns
   * - Antenna, electrical
     - pass
     - pass
   * - Workload power
     - 32.599 mW
     - 32.606 mW
   * - Static IR drop, worst rail
     - 0.221%
     - 0.221%
   * - DRC with seal ring and fill, LVS
     - clean (2,936 s), 27 of 27
     - clean (2,962 s), 27 of 27
   * - Standard-cell area
     - 765,742 um2
     - 765,742 um2

The chip and the fix alone (the used spares marked, the fix's nets only):

.. image:: images/route_40t.png
   :width: 400

.. image:: images/metal_fix_40t.png
   :width: 600

Checks of the stage
-------------------

The tap check (``flow/scripts/spare_taps.py``) proved the four tapped
carries on release 1.4's netlist, and ``make eco3-taps-fault`` failed it on
a tap that claims bit 14 as well. ``make eco3-compare-fault`` failed the
cell comparison with one cell added (``CELL COMPARE FAIL: 1 cells differ
(159099 released, 159100 now)``). ``make spares-used-fault`` left
``spare_c13_inv_2_0`` out of the list, and the spare check failed on its
untied input and its driven output. The simulation of the fix failed on
attempt 4's list at ``short_lines`` bits 0, 1, 14 and 15, the registers that
``equiv`` named, and ``make eco3-fix-check-fault`` needs it to fail on the list
without ``SHORT_LINES``'s pin move, which it did. ``make spares-fault`` and
``make spare-fault`` caught their planted faults as on release 1.4.

The proofs ran from the committed scripts: ``make saturation-proof-fault``
(8 of 8 planted wraps fail, 80 s on 2 threads), ``make
saturation-mutants`` (all twelve mutants killed, both rewrites proved
equal) and ``scripts/saturation_proof.sh`` in its normal mode (29 of 29
runs, 15 minutes on 4 threads), run directly before its make target
existed.

Repeatability
-------------

Attempt 7's list was made three times from the same inputs (the third
after a comment in ``spare_assign.py`` changed, from the scripts as
committed), and the three lists are the same byte for byte. Each of the
three routings of it ended with no router or antenna violation and passed
the cell comparison. The first two routed databases (``6_1_fill.odb``)
differ, so the metal stage does not repeat bit for bit, and
``nets_rerouted`` can move in a rebuild. The trial's sign-off ran on the
second. The bound of 150 leaves a third over the trial's 114 for
that.

What was not run
----------------

* The clean ``make signoff`` of four configurations, which is release 1.5,
  and ``signoff run --release`` on it.
* ``make pads``, ``make xsim``, ``make em``, ``make tm2``, ``make
  layers``, ``make fill`` and their faults on the trial database. ``make
  clocks``, ``make final-check``, ``make scan-shift-final``, the spare
  checks and the stage's faults ran and passed.
* ``make handoff`` of release 1.5, its clock report and pad list.
* ``EVENTS_LOST`` past 0xFFFF at the pads, left to the proof (review row
  M5).
