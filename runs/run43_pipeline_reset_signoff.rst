Run 43: release 1.6 signed off
==============================

Run 43 is one clean ``make signoff`` of commit 9a022fd. It rebuilds
releases 1.2 to 1.5, makes the pipeline-reset acknowledge in metal on
release 1.5 (release 1.6, *Mandrel-MFD specification*, section
Pipeline-reset acknowledge), signs off all five configurations, runs the
own checks with their planted faults on every chip and runs the formal
proofs. After it, ``signoff run --release`` on ``mandrel_chip_eco4`` and
``make handoff`` made release 1.6's hand-off views on the same build.

9a022fd differs from run 42's commit, 71ae61f, in the documents and in one
bound of ``signoff/mandrel_chip_eco4.toml``: ``nets_rerouted`` is at most
22, twice the fix's 11 nets, where it was 60 until a clean build gave the
figure (10 in run 42).

The machine had been replaced again, and no build was left. A script of
the same stages was started on 9a022fd at 21:11 and stopped at 21:37,
during release 1.2's detailed route, once its proofs (all passed in 19
minutes) and the flow's pace showed that the whole command would end
within the session. Its build folder was removed, and nothing of it is
used here.

The command
-----------

One ``make signoff`` from a clean clone of 9a022fd, the locked limits
beside it, ``RUN_NAME="run 43"``, started at 21:37 on 2026-12-30 (8
threads for release 1.2's flow, 6 for the ECO stages, 5 for each signoff
run and own check, 4 for the proofs). Its timed lines, in the order that
it prints them:

::

    == release 1.2 flow: 61 min 35 s, passed
    == ECO 1 stages: 28 min 46 s, passed
    == ECO 2 stages: 24 min 43 s, passed
    == ECO 3 stages: 14 min 37 s, passed
    == ECO 4 stages: 15 min 11 s, passed
    SIGNOFF PASS mandrel_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == release 1.2 signoff: 40 min 52 s, passed
    == release 1.2 own checks: 13 min 4 s, passed
    SIGNOFF PASS mandrel_chip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.3 signoff: 47 min 8 s, passed
    == release 1.3 own checks: 14 min 44 s, passed
    SIGNOFF PASS mandrel_chip-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.4 signoff: 49 min 17 s, passed
    == release 1.4 own checks: 21 min 35 s, passed
    SIGNOFF PASS mandrel_chip-eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.5 signoff: 48 min 11 s, passed
    == release 1.5 own checks: 20 min 11 s, passed
    SIGNOFF PASS mandrel_chip-eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.6 signoff: 48 min 28 s, passed
    == release 1.6 own checks: 20 min 27 s, passed
    == proofs: 20 min 54 s, passed
    == make signoff: 213 min

The command ended at 01:10 with no failed part and no missing row in
``runs/signoff.csv``, and make reported no error.

The proofs
----------

The proofs ran beside release 1.2's flow, as the command schedules them,
and all five targets passed:

::

    reset_zero decided after 421 s
    MUTANT PROOF PASS: 3 of 3 equivalent
    late_copy decided after 85 s
    MUTANT PROOF PASS: 4 of 4 differs
    SATURATION PROOF PASS: 29 of 29 runs as expected (proof, 630 s)
    SATURATION PROOF PASS: 8 of 8 runs as expected (fault, 89 s)
    SATURATION PROOF PASS: 14 of 14 runs as expected (mutants, 83 s)

In runs 40 and 42 the same two mutant proofs stopped undecided at the
script's 1,800 s limit beside the same flow, on a slower machine (release
1.2's flow took 112 minutes in run 42 and 62 here). The limit, the engine
and the proof inputs are those of release 1.5; what decides whether abc
pdr ends within the limit beside the flow is not known.

Releases 1.2 to 1.5
-------------------

Every signoff run wrote the same 18 figures for each of the five
configurations to ``runs/signoff.csv`` as in run 42, to the last digit, so
the file did not change. The rebuilt releases 1.2 to 1.5 are therefore run
40's and run 42's on every figure that the record keeps.

ECO 4 on release 1.5
--------------------

The ECO 4 stages repeated run 42's fix: ``spare assign: 1 gates in 1
clusters (c18), 5 pins moved, longest reach 96.3 um``, the flop
``spare_c18_sdfrbp_1_1``, and the check before routing:

::

    flop spare_c18_sdfrbp_1_1: clock from cell u_core.u_pix_clock_mux.u_cell
      with 8 sinks, reset net13254, data from
      u_core.u_pixel_capture.u_pipe_req_sync.q$_DFF_PN0_
    chains: 1225 1226 1226 1226 scan flops, 0 on no chain
    flop fix check: pass

The metal stage wrote ``metal fix: 1 spares, 1 new nets, 10 nets
rewired``; its detailed route went from 38 violations to 0 in two passes,
the antenna check found none (``ANT-0002 Found 0 net violations``), and
the cell comparison passed on 159,099 cells.

Sign-off of release 1.6
-----------------------

``signoff run signoff/mandrel_chip_eco4.toml --record`` passed all 30
checks (48 minutes). Its figures are release 1.5's but for the power and
the wire: setup +0.233 ns (slow corner, ``func`` and ``mbist``), hold
+0.113 ns (fast corner), workload power 32.610 mW, 2.54335e6 um of wire,
765,742 um2 of standard cells, 0.221% static drop, skew at the port
registers 0.199 ns, line rate 47,348 lines/s and latency 58 cycles. The
bench passed 17 of 17 items and the netlist simulations 24 of 24, the
tests ``pipeline_reset_stop`` (in the run ``overflow``) and
``pipeline_reset_slow`` (in the run ``latency``) among them, on the
synthesised and on the final netlist. The bench's own lines on the RTL:

::

    pipeline reset at pix_clk 20.0 ns: ready low 221.000 ns, at most 324.000 ns
    pix_clk stopped low after edge 1, pipeline reset ended 189.724 ns after it started again, at most 324.000 ns
    pix_clk stopped high after edge 2, pipeline reset ended 183.724 ns after it started again, at most 324.000 ns
    10 stops in the pipeline reset, each followed by two lines
    pipeline reset at pix_clk 120.0 ns: ready low 739.500 ns, at most 924.000 ns

``frozen`` passed its 8 items with 0 changes to the base layers,
placement, pins, pin order, outline, ports and clock tree (the note
``clock_tree: frozen.except allows 1 changes``, the new sink), and its
goals read ``0 (at most 0)`` for cells added, removed, resized and moved
and ``10 (at most 22)`` for ``nets_rerouted``. Mutants 90% (control 90%),
line coverage 99.26% and branch coverage 98.31%.

Release 1.6's own checks (``CHIP=eco4``: ``xsim``, ``clocks``, ``pads``,
``em``, ``tm2``, ``layers``, ``fill``, ``final-check``,
``scan-shift-final``, the ten planted faults, ``spares`` with its two
faults, and ``spares-used-fault``, ``eco4-compare-fault`` and
``eco4-fix-check-fault``) all passed in 20 minutes. ``make clocks`` gives
release 1.5's figures, with 689 flops on ``pix_clk`` (one more) and 157
spare flops left out (one fewer): insertion at most 2.745 ns, skew 0.380
ns in ``func`` and 0.435 ns in ``shift``, hold buffers 2.83% of the
standard-cell area. ``make spares`` counted 40 used spares in the same
10 clusters as release 1.5 (``spare_c18`` keeps 11 logic cells, 12 on
release 1.5), every other spare input tied, and the largest distance
141.5 um. The final floorplan check traced chains of 1,225, 1,226, 1,226
and 1,226 flops, and the scan shift through them passed. The clock report
(``doc/clock_report.rst``) and the pad list (``doc/pads.rst``) were
written by these checks from release 1.6's final database.

Release run and hand-off views
------------------------------

``signoff run signoff/mandrel_chip_eco4.toml --release -j 5 --out
build/signoff/eco4_release`` ran on the same build from 00:50 to 01:20,
once the command had written release 1.6's rows, beside its last own
checks. Its ``record`` check passed 20 of 20 items, and it ended
``SIGNOFF PASS mandrel_chip-eco4: 31 passed; not applicable: rebuilt,
levels, faults``.

``make handoff`` (``CHIP=eco4``, its default) after the command wrote
release 1.6's GDS, LEF, Liberty per corner, netlists, SPEF and SDC and read
every one back with 29 passing items and none failing: 46,086 instances,
every supply pin connected, 47 signal ports, ``evt_clk`` 8.14, 5.10 and
3.58 ns at 10 pF (as release 1.5), and in the parasitics 1,928 drivers
unannotated, all of them bond connections (47), the clock tree's dummy
loads (1,878, one fewer than on release 1.5) and the three tie nets that
hold their driver alone.

.. image:: images/route_43.png
   :width: 400

.. image:: images/metal_fix_43.png
   :width: 600

Both pictures come from ``make eco4-image`` on the final database: the
routed chip with the used spares marked, and the fix's region alone, with
the used spare flop and only the fix's nets drawn.

What was not run, and what was seen
-----------------------------------

* ``EVENTS_LOST`` and the three line counters past 0xFFFF at the pads, as
  at release 1.5; the proofs stand for them.
* No bench test sends a pipeline-reset command while the previous one is
  still being released. The reported 60 ns lower end of the slow-clock
  fault on release 1.5 was not reproduced (it showed from about 80 ns in
  trial 41t).
* ``scripts/eco4.mk`` repeats the shape of ``scripts/eco3.mk``, and a
  stage key that names a missing input key file is not refused.
* The twelve bench runs took about 34 s of the 40 s that the bench allows
  in trial 41t; that was not read again here.
