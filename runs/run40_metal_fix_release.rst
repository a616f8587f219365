Run 40: the saturating counters in metal, release 1.5
=====================================================

Release 1.5 makes the five error counters saturate at 0xFFFF (*Mandrel-MFD
specification*, section Saturating error counters) in metal only, with 39
of release 1.4's spare cells, so that every cell of release 1.4, fill
included, keeps its master, its place and its orientation. Trial 40t
(*Run 40t*) found the fix on run 39's database in seven routing attempts;
its record gives where the not-saturated term goes, the attempts with their
causes and fixes, and the checks of the stage. This record gives run 40,
one clean ``make signoff`` of commit 5dee501 that rebuilds releases 1.2,
1.3 and 1.4, makes the metal-only fix on release 1.4 and signs off all four
configurations.

Run 40: clean ``make signoff`` of 5dee501
-----------------------------------------

One ``make signoff`` from a clean clone of commit 5dee501 (the locked limits
beside it, 8 threads for release 1.2's flow, 6 for the ECO stages, 5 for
each signoff run and 4 for the proofs), 02:23 to 05:57 on 2026-12-29,
214 minutes, exit 2. Every signoff run passed, and every own check and
planted fault passed on all four chips. The target failed on one proof
(below):

::

    == release 1.2 flow: 65 min 25 s, passed
    == ECO 1 stages: 29 min 4 s, passed
    == ECO 2 stages: 25 min 12 s, passed
    == ECO 3 stages: 15 min 28 s, passed
    SIGNOFF PASS mandrel_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == release 1.2 signoff: 42 min 23 s, passed
    == release 1.2 own checks: 16 min 37 s, passed
    SIGNOFF PASS mandrel_chip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.3 signoff: 59 min 49 s, passed
    == release 1.3 own checks: 16 min 42 s, passed
    SIGNOFF PASS mandrel_chip-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.4 signoff: 53 min 4 s, passed
    == release 1.4 own checks: 22 min 2 s, passed
    SIGNOFF PASS mandrel_chip-eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.5 signoff: 53 min 17 s, passed
    == release 1.5 own checks: 20 min 11 s, passed
    == proofs: 45 min 39 s, FAILED
    == make signoff: 214 min

A first start of the same command on the commit before, 103e8ba, was
stopped after four minutes. ``make handoff`` of trial 40t's database had
just failed its netlist read on three spare tie cells (``spare_c14_tielo_3``,
``spare_c22_tielo_3``, ``spare_c28_tielo_3``) whose loads had all moved onto
the fix's nets: their nets hold the driver alone and have no wire, so the
SPEF cannot annotate them. 5dee501 takes such a net as unannotated by
right, as it takes a pad's bond connection, and the read of the trial's
views then passed.

Releases 1.2, 1.3 and 1.4 wrote the same rows to ``runs/signoff.csv`` as in
run 39. ECO 3's assignment wrote
trial 40t's list of used spares byte for byte (39 gates in ten clusters, 8
pins moved, 8,467 um of connections estimated). Its detailed route ended
with no violation after four passes (203, 45, 25 and 0 violations), as the
trial's last routing of the same list did, and both pictures below are the
trial's byte for byte. The routed database's file differs from the
trial's, as *Run 40t*, section Repeatability, expected. Sign-off's
``frozen`` counted the same figures as on the trial:

::

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 114

The failed proof
----------------

``make mutant-proof`` (release 1.3's two surviving hand-made mutants of the
scale enable, *Run 38*) ran beside release 1.2's flow, as ``make signoff``
schedules it, and one of its three proofs did not finish:

::

    reset_zero: level bank_normalizer_max, abc pdr TIMEOUT, abc bmc3 to 40 steps PASS
      bounded only: no difference within 40 steps
    PROOF reset_zero undecided
    PROOF reset_bit_flip equivalent
    PROOF load_without_valid equivalent
    MUTANT PROOF FAIL: 1 of 3 not equivalent

The script takes an undecided proof as a failure, and its limit is 1,800 s.
Run 38's record gives 7 minutes for the whole proof alone and 26 beside run
39. The same ``reset_zero`` problem, run at the same time in two scratch
clones of 5dee501 with the list cut to this mutant, beside the last minutes
of run 40's release 1.2 flow, was proved in 210 s and in 462 s. The two runs
read the same AIG byte for byte as run 40 did (one of them with the cell
models as they were before release 1.5 added ``inv_2``, to rule that change
out). ``make mutant-proof`` run again alone on the run's build after ``make
signoff`` had ended (06:01 to 06:30, nothing else running) proved the other
two again (``reset_bit_flip`` in 201 s) and stopped ``reset_zero`` undecided
at 1,800 s once more, so on 5dee501 the proof of ``reset_zero`` has passed
twice and timed out twice. The engines' logs, with the same command line on
the same AIG, part in the second frame, 0.3 s in (27 clauses against 26), so
abc pdr's search on this problem does not repeat here, and nor does its
time. What in the engine differs between the runs was not found. The fault
mode passed (4 of 4 differ), and so did the saturation proofs:

::

    SATURATION PROOF PASS: 29 of 29 runs as expected (proof, 677 s)
    SATURATION PROOF PASS: 8 of 8 runs as expected (fault, 72 s)
    SATURATION PROOF PASS: 14 of 14 runs as expected (mutants, 81 s)

In the mutant mode each of the twelve hand-made mutants of the change
(*Mandrel-MFD specification*, section Saturating error counters) failed its
proof, so the proof kills all twelve: three on ``DROPPED``, six on the line
counters and three on ``EVENTS_LOST``, the nine that the bench cannot reach,
since it never brings those counters to 0xFFFF. The two rewrites that must
stay equal (the ``DROPPED`` flag from the incrementer's carry, the
``CUT_LINES`` term as an AND) were proved:

::

    dropped_full_fffe: expected fail, abc pdr FAIL on dropped_count_equal dropped_gray_equal after 2 s
    dropped_full_low_bits: expected fail, abc pdr FAIL on dropped_count_equal dropped_gray_equal after 2 s
    dropped_gray_not_held: expected fail, abc pdr FAIL on dropped_gray_code dropped_gray_hold after 2 s
    short_term_on_branch: expected fail, abc pdr FAIL on lines_count_equal after 6 s
    short_compare_fffe: expected fail, abc pdr FAIL on short_lines_equal after 6 s
    long_term_on_branch: expected fail, abc pdr FAIL on long_counted_equal after 11 s
    long_wrong_counter: expected fail, abc pdr FAIL on long_lines_equal after 12 s
    cut_term_on_slot_update: expected fail, abc pdr FAIL on sequence_slot_equal slot_length_equal slot_written_equal after 11 s
    cut_compare_fffe: expected fail, abc pdr FAIL on cut_lines_hold after 72 s
    lost_compare_fffe: expected fail, abc pdr FAIL on events_lost_equal after 10 s
    lost_term_on_overflow: expected fail, abc pdr FAIL on event_overflow_equal after 10 s
    lost_term_on_accept: expected fail, abc pdr FAIL on macro_men_equal macro_wen_equal after 1 s
    dropped_full_from_carry: expected pass, abc pdr PASS after 11 s
    cut_term_as_and: expected pass, abc pdr PASS after 41 s

The limit and the schedule are left as they are in release 1.5, and the
miss stays listed in the README until a ``make signoff`` passes it.

Used spares
-----------

The stage's list (``spare_use.txt`` under the ECO 3 reports) names each
used spare, its cluster, its function, its cell and its longest connection
(um), and the eight released pins that move onto another net:

::

    spare_c41_a21oi_1_0    c41  dropped_high_n            sg13g2_a21oi_1    110.5
    spare_c41_nand2b_1_0   c41  dropped_full_n            sg13g2_nand2b_1   220.3
    spare_c13_inv_2_0      c13  dropped_full_n_far_n      sg13g2_inv_2      265.4
    spare_c18_inv_2_0      c18  dropped_full_n_far        sg13g2_inv_2      265.4
    spare_c42_mux2_1_0     c42  dropped_valid             sg13g2_mux2_1     191.0
    spare_c28_nand2_1_0    c28  short_lines_full_n        sg13g2_nand2_1    341.0
    spare_c66_inv_2_0      c66  short_lines_full_n_far_n  sg13g2_inv_2      341.0
    spare_c18_inv_2_1      c18  short_lines_full_n_far    sg13g2_inv_2      258.3
    spare_c18_nand2b_1_0   c18  short_lines_keep          sg13g2_nand2b_1    23.5
    spare_c18_mux2_1_0     c18  short_lines_branch        sg13g2_mux2_1     119.4
    spare_c14_nand2_1_1    c14  long_lines_12_13_n        sg13g2_nand2_1    148.8
    spare_c14_nand2_1_0    c14  long_lines_14_15_n        sg13g2_nand2_1    137.1
    spare_c14_nor2_1_1     c14  long_lines_high           sg13g2_nor2_1     113.3
    spare_c33_nand2_1_0    c33  long_lines_full_n         sg13g2_nand2_1    416.0
    spare_c13_inv_2_1      c13  long_lines_full_n_far_n   sg13g2_inv_2      455.7
    spare_c42_inv_2_1      c42  long_lines_full_n_far     sg13g2_inv_2      455.7
    spare_c42_nand2b_1_0   c42  long_lines_uncounted_n    sg13g2_nand2b_1    57.1
    spare_c22_o21ai_1_0    c22  cut_lines_0_1_n           sg13g2_o21ai_1    155.2
    spare_c22_a21oi_1_0    c22  cut_lines_2_3_n           sg13g2_a21oi_1    171.2
    spare_c22_nand2_1_0    c22  cut_lines_4_5_n           sg13g2_nand2_1    159.8
    spare_c22_nand2_1_1    c22  cut_lines_6_7_n           sg13g2_nand2_1    190.7
    spare_c28_nand2_1_1    c28  cut_lines_8_9_n           sg13g2_nand2_1    115.0
    spare_c28_a21oi_1_0    c28  cut_lines_10_11_n         sg13g2_a21oi_1    118.9
    spare_c14_o21ai_1_0    c14  cut_lines_12_13_n         sg13g2_o21ai_1    171.0
    spare_c14_a21oi_1_0    c14  cut_lines_14_15_n         sg13g2_a21oi_1    154.4
    spare_c22_nor2_1_0     c22  cut_lines_0_3             sg13g2_nor2_1     216.7
    spare_c22_nor2_1_1     c22  cut_lines_4_7             sg13g2_nor2_1     216.5
    spare_c14_nor2_1_0     c14  cut_lines_8_11            sg13g2_nor2_1     161.5
    spare_c41_nor2_1_1     c41  cut_lines_12_15           sg13g2_nor2_1     156.6
    spare_c41_o21ai_1_0    c41  cut_lines_0_7_n           sg13g2_o21ai_1    216.7
    spare_c41_nand2_1_1    c41  cut_lines_8_15_n          sg13g2_nand2_1    161.5
    spare_c41_nor2_1_0     c41  cut_lines_full            sg13g2_nor2_1     291.2
    spare_c66_inv_2_1      c66  cut_lines_full_far_n      sg13g2_inv_2      291.2
    spare_c27_inv_2_1      c27  cut_lines_full_far        sg13g2_inv_2       96.0
    spare_c27_nor2b_1_0    c27  cut_lines_written         sg13g2_nor2b_1    105.7
    spare_c28_o21ai_1_0    c28  events_lost_high_n        sg13g2_o21ai_1     72.1
    spare_c28_nor2_1_1     c28  events_lost_full          sg13g2_nor2_1      94.4
    spare_c28_nor2_1_0     c28  events_lost_drop          sg13g2_nor2_1     145.7
    spare_c28_inv_2_0      c28  events_lost_drop_n        sg13g2_inv_2      114.3
    move _66818_      B   onto saturate_dropped_valid
    move _69789_      A   onto saturate_short_lines_branch
    move _69884_      B   onto saturate_long_lines_uncounted_n
    move _70176_      C   onto saturate_cut_lines_written
    move _66566_      A   onto saturate_events_lost_drop_n
    move place15059   A   onto saturate_events_lost_drop_n
    move _66620_      A1  onto saturate_events_lost_drop
    move _70731_      A2  onto _29546_

``make spares`` on release 1.5's final database:

::

    SPARES used: 39 spares listed in build/eco3/flow/reports/ihp-sg13g2/mandrel_chip/base/spare_use.txt
    SPARES cells: 1738 in 79 clusters
    SPARES area: 24797 um2
    SPARES mix: 79 of 79 clusters hold the planned 22 cells: PASS
    SPARES names: 0 spare cells outside a cluster or named after another master: PASS
    SPARES fixed: 0 spare cells not FIRM or LOCKED, 0 not dont_touch: PASS
    SPARES ties: 0 of 3091 spare logic inputs not driven by a tie cell of their cluster: PASS
    SPARES tie nets: 471 tie nets, 0 over 8 loads, 0 loads outside their cluster's logic inputs, 3 tie cells unused: PASS
    SPARES outputs: 0 spare logic outputs drive a load outside the list of used spares: PASS
    SPARES used: 39 listed spares, 0 listed pins not on a functional net or driving nothing, 0 listed spares not found: PASS
    SPARES left: spare_c13 14 spare_c14 10 spare_c18 12 spare_c22 10 spare_c27 14 spare_c28 9 spare_c33 15 spare_c41 10 spare_c42 13 spare_c66 14; 69 other clusters keep all their logic cells
    SPARES distance: largest 141.5 um (at most 150.0) from _53096_ (sg13g2_nor2_1) at (1019.04, 2009.07) to spare_c31, mean 71.0 um, 8493 of 44263 cells beyond 100 um: PASS
    SPARES PASS: 1738 spare cells in 79 clusters, fewest clusters in a channel 4 (at least 3), largest distance 141.5 um (at most 150.0)

Nets and antennas
-----------------

The metal stage made 39 new nets and rewired 96 (the 39 new ones and 57
released nets whose pins it changed), and the router took up further
released nets beside them, 114 in all against the configuration's bound of
150. The antenna check after detailed routing found no violation
(``ANT-0002 Found 0 net violations``), so the jumper round, the only repair
that the stage may run, did not start, and the final check found none
either. Sign-off's ``antenna`` passed. The cell comparison before and after
the stage passed:

::

    cell compare: 159099 cells, each with its released master, place, orientation and status

Slack at the counters
---------------------

From run 40's sign-off timing of release 1.4 and release 1.5 (``make
counter-slack CHIP=eco2`` and ``CHIP=eco3``), the worst slack at each
counter's D pins:

.. list-table:: Worst slack at each counter's D pins, release 1.4 and release 1.5 in run 40 (ns)
   :header-rows: 1

   * - Counter
     - Setup, slow corner
     - Hold, fast corner
     - Hold, slow corner
   * - ``DROPPED`` (``pix_clk``)
     - 14.930 to 11.810
     - 0.237, unchanged
     - 0.648, unchanged
   * - ``SHORT_LINES``
     - 2.796 to 1.176
     - 0.254, unchanged
     - 0.711, unchanged
   * - ``LONG_LINES``
     - 2.852 to 1.341
     - 0.245 to 0.265
     - 0.670 to 0.730
   * - ``CUT_LINES``
     - 1.157 to 1.039
     - 0.254 to 0.296
     - 0.694 to 0.828
   * - ``EVENTS_LOST``
     - 3.299 to 3.191
     - 0.240 to 0.262
     - 0.653 to 0.721

The setup figures are the trial's to the picosecond. The line counters lose
up to 1.6 ns where the all-ones flag crosses about 600 um to the condition,
and keep more than 1 ns; ``CUT_LINES``'s worst path, through the length
compare, stays where it was and loses 0.12 ns. The worst setup pin moved
for ``DROPPED`` (to ``dropped_count_reg[10]``), ``SHORT_LINES`` (to bit 11)
and ``EVENTS_LOST`` (to bit 14), whose paths now run through the fix. *Run
40t*'s table of the counters' slack had headed its hold column "fast
corner" over the slow corner's figures; the heading now says slow.

Chip figures
------------

.. list-table:: Release 1.4 and release 1.5 in run 40
   :header-rows: 1

   * - Figure
     - Release 1.4 (``mandrel_chip_eco2``)
     - Release 1.5 (``mandrel_chip_eco3``)
   * - Setup, slow corner (``func``; ``shift``)
     - +0.233 ns; +2.405 ns
     - +0.233 ns; +2.402 ns
   * - Hold, fast corner
     - +0.113 ns
     - +0.113 ns
   * - ``frozen``: cells added, removed, resized, moved; nets routed again
     - 1,738, 0, 0, 0; 915 (against release 1.3)
     - 0, 0, 0, 0 (goals 0); 114 (goal at most 150)
   * - Sign-off clock arrival, ``core_clk`` slow ``func``; port skew
     - 2.661 ns; 0.200 ns
     - 2.665 ns; 0.199 ns
   * - ``make clocks``, ``core_clk`` slow ``func`` (min / mean / max, skew); hold-buffer share
     - 2.445 / 2.636 / 2.742 ns, 0.380 ns (``shift`` 0.435 ns); 2.83% without the spare cells
     - 2.450 / 2.640 / 2.745 ns, 0.380 ns (``shift`` 0.435 ns); 2.83% without the 1,690 unused spare cells
   * - Workload power
     - 32.599 mW
     - 32.606 mW
   * - Static IR drop, worst rail
     - 0.221% (2.653 mV)
     - 0.221% (2.654 mV)
   * - Wire length
     - 2,533,442 um
     - 2,543,325 um
   * - Standard-cell area
     - 765,742 um2
     - 765,742 um2
   * - Line and branch coverage
     - 99.26% and 98.77%
     - 99.26% and 98.30%
   * - DRC with seal ring and fill, LVS
     - clean (3,177 s), 27 of 27
     - clean (3,190 s), 27 of 27

The chip's worst setup and hold slack in ``func`` are release 1.4's to the
picosecond. The fix costs 4 ps of ``shift`` setup and 0.007 mW of power,
and adds 9,883 um of wire. Line coverage stays, and branch coverage falls
from 98.77% to 98.30%: the patched RTL has four more branches, and the two
that hold ``SHORT_LINES`` and ``LONG_LINES`` at 0xFFFF (``line_writer.sv``,
lines 199 and 213 of the patched copy) are not taken, since the bench never
brings those counters there. The proofs above cover them.

.. image:: images/route_40.png
   :width: 400

.. image:: images/metal_fix_40.png
   :width: 600

Both pictures come from ``make eco3-image`` on the run's final database:
the routed chip with the used spares marked, and the fix's region alone,
with each used spare marked and only the fix's nets drawn.

Hand-off and release
--------------------

``make handoff`` (``CHIP=eco3``, its default) after the run wrote release
1.5's GDS, LEF, Liberty per corner, netlists, SPEF and SDC and read every
one back without a failing item: 46,086 instances, every supply pin
connected, ``evt_clk`` 8.14, 5.10 and 3.58 ns at 10 pF (release 1.4: 8.13,
5.10 and 3.57), and in the parasitics 1,929 drivers unannotated, all of
them bond connections (47), the clock tree's dummy loads (1,879) and the
three tie nets that hold their driver alone. The clock report
(``doc/clock_report.rst``) and the pad list (``doc/pads.rst``) were written
by the run's own checks from release 1.5's final database.

``signoff run --release`` on ``mandrel_chip_eco3`` ran on the same build
from 05:31 to 06:01 (5 threads, its own output folder), once the run had
written release 1.5's rows of ``runs/signoff.csv``, beside the last own
checks and ``make handoff``. Its ``record`` check passed 20 of 20 items,
and it ended ``SIGNOFF PASS mandrel_chip-eco3: 31 passed; not
applicable: rebuilt, levels, faults``.

What was not run
----------------

* ``EVENTS_LOST`` and the three line counters past 0xFFFF at the pads; the
  proofs stand for them (review row M5).
* ``make handoff`` of releases 1.2, 1.3 and 1.4 from run 40; runs 37, 38
  and 39 stand for them.
* Capture patterns, for the used spares as for every other cell.
* A ``make signoff`` with the mutant proof given more time, more tries or
  another engine.

Seen and left alone
-------------------

* abc pdr's proof of ``reset_zero`` does not repeat: two passes and two
  time-outs on the same AIG (above).
* The metal stage does not repeat bit for bit: the same list of spares
  routed with no violation and the same ``frozen`` figures, in a
  database file that differs from the trial's.
* ``make eco2-sites`` names release 1.3's stage key by its absolute path,
  so a build folder reused under another checkout path builds release 1.4
  again (*Mandrel-MFD integration notes*, section Building the releases).
* The fix's conditions are formed 550 to 800 um from the counters, and only
  three clusters lie within 175 um of them (*Run 40t*).
