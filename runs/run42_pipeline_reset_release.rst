Run 42: the pipeline-reset acknowledge, release 1.6
===================================================

Release 1.6 takes the pixel side's pipeline-reset acknowledge from a
``pix_clk`` flop that rises on the edge that clears the input FIFO's write
pointer (*Mandrel-MFD specification*, section Pipeline-reset acknowledge),
made in metal only with one spare flop of release 1.5. Trial 41t (*Run
41t*) built the fix and checked it with every sign-off check but the
bench's. This record gives run 42, one clean ``make signoff`` of commit
71ae61f that rebuilds releases 1.2 to 1.5, makes the fix on release 1.5
and signs off all five configurations.

The machine had been replaced since trial 41t, and no build was left. An
earlier clean ``make signoff`` of 4ded6e2 (same stages, the own checks
after the whole chain) on the previous machine passed its proofs, release
1.2's flow and ECO 1, and was cut off by the end of its session while
release 1.2's signoff run was going; nothing of it is used here. 71ae61f
differs from 4ded6e2 in the documents and in ``make signoff``'s schedule:
each chip's own checks start as soon as its signoff run ends.

Run 42: clean ``make signoff`` of 71ae61f
-----------------------------------------

One ``make signoff`` from a clean clone of commit 71ae61f on a new machine
(the locked limits beside it, 8 threads for release 1.2's flow, 6 for the
ECO stages, 5 for each signoff run and own check, 4 for the proofs),
started at 15:00 on 2026-12-30. The session's landing came before the
command ended, so the run was cut off with it. The timed lines printed up
to then, in the order of the parts' logs:

::

    == release 1.2 flow: 111 min 58 s, passed
    == ECO 1 stages: 54 min 42 s, passed
    == ECO 2 stages: 44 min 14 s, passed
    == ECO 3 stages: 30 min 28 s, passed
    == ECO 4 stages: 25 min 32 s, passed
    SIGNOFF PASS mandrel_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == release 1.2 signoff: 69 min 5 s, passed
    == release 1.2 own checks: 19 min 37 s, passed
    SIGNOFF PASS mandrel_chip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.3 signoff: 75 min 59 s, passed
    == release 1.3 own checks: 20 min 45 s, passed
    SIGNOFF PASS mandrel_chip-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.4 signoff: 81 min 15 s, passed
    == release 1.4 own checks: 34 min 35 s, passed
    SIGNOFF PASS mandrel_chip-eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.5 signoff: 79 min 28 s, passed
    SIGNOFF PASS mandrel_chip-eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    == release 1.6 signoff: 83 min 9 s, passed
    == proofs: 87 min 6 s, FAILED

Each part's log is printed by the command only at its end, so the lines
above were read from the parts' own logs in ``build/logs``.

The proofs
----------

``make mutant-proof`` (release 1.3's three surviving hand-made mutants of
the scale enable, *Run 38*) and its fault mode ran beside release 1.2's
flow, as ``make signoff`` schedules them, and each left one proof
undecided at the script's 1,800 s limit:

::

    reset_zero: level bank_normalizer_max, abc pdr TIMEOUT, abc bmc3 to 40 steps PASS
      bounded only: no difference within 40 steps
    PROOF reset_zero undecided
    PROOF reset_bit_flip equivalent
    PROOF load_without_valid equivalent
    MUTANT PROOF FAIL: 1 of 3 not equivalent

    late_copy: level bank_normalizer_max, abc pdr TIMEOUT, abc bmc3 to 40 steps stopped
    PROOF late_copy undecided
    PROOF reset_zero_no_max differs
    PROOF reset_zero_no_bank differs
    PROOF load_without_valid_no_bank differs
    MUTANT PROOF FAIL: 1 of 4 not differs

The script takes an undecided proof as a failure, so both targets failed
and ``make signoff`` exits 2, as in run 40. In the fault mode ``late_copy``
is a planted copy that must be shown to differ; undecided, it is not
shown. The same two targets, run in a scratch clone of 42a6f64 (the same
proof inputs) from 17:24 to 17:34, beside ECO 1 and release 1.2's signoff
run but not beside release 1.2's flow, both passed: ``reset_zero`` was
proved in 417 s and the whole proof took 7 minutes, and ``late_copy``
was shown to differ in 126 s, the fault mode taking 2 minutes:

::

    MUTANT PROOF PASS: 3 of 3 equivalent
    MUTANT PROOF PASS: 4 of 4 differs

As *Run 40*, section The failed proof, found, abc pdr's search on these
problems does not repeat here. Beside release 1.2's flow, ``reset_zero``
ran out of time in run 40 and in run 42, and was proved in the cut-off run
of 4ded6e2; ``late_copy`` ran out of time for the first time in run 42.
The limit and the engine are as at release 1.5. The
saturation proofs passed in the run:

::

    SATURATION PROOF PASS: 29 of 29 runs as expected (proof, 1337 s)
    SATURATION PROOF PASS: 8 of 8 runs as expected (fault, 131 s)
    SATURATION PROOF PASS: 14 of 14 runs as expected (mutants, 126 s)

Releases 1.2 to 1.5
-------------------

Releases 1.2 to 1.5 wrote the same 18 figures each to ``runs/signoff.csv``
as in run 40, to the last digit, so the rebuilt releases are run 40's on
every figure that the record keeps (setup +0.234 ns and hold +0.118 ns
for releases 1.2 and 1.3, +0.233 ns and +0.113 ns for 1.4 and 1.5). Their signoff
runs took 69 to 81 minutes each, and the own checks of releases 1.2 and
1.3 took 20 and 21 minutes, beside the later stages.

ECO 4 on release 1.5
--------------------

The ECO 4 stages (25 minutes on 6 threads) repeated trial 41t's fix: the
assignment took the same spare, ``spare_c18_sdfrbp_1_1`` in cluster c18,
96.3 um from the farthest pin it joins, with 5 pins moved and 408 um of
connections estimated, and wrote the trial's list of used spares. The
check before routing passed:

::

    flop spare_c18_sdfrbp_1_1: clock from cell u_core.u_pix_clock_mux.u_cell
      with 8 sinks, reset net13254, data from
      u_core.u_pixel_capture.u_pipe_req_sync.q$_DFF_PN0_
    chains: 1225 1226 1226 1226 scan flops, 0 on no chain
    flop fix check: pass

The metal stage wrote ``metal fix: 1 spares, 1 new nets, 10 nets
rewired``; its detailed route ended with no violation after two passes (38,
then 0), and the antenna check found none (``ANT-0002 Found 0 net
violations``), so the jumper round did not start. The cell comparison
passed:

::

    cell compare: 159099 cells, each with its released master, place, orientation and status

Sign-off of release 1.6
-----------------------

``signoff run signoff/mandrel_chip_eco4.toml --record`` started at 19:31
on the ECO 4 database and ended at 20:51 with ``SIGNOFF PASS`` (80
minutes):

::

    PASS  lock, design, size, structure, placement, frozen, equiv, crossings,
          antenna, routing, bench, grid, power, parasitics, electrical, slack,
          corners, coverage, ir, clocks, constrained, exceptions, sdc, macros,
          lvs, gatesim, rtl, mutants, drc, goals
    SIGNOFF PASS mandrel_chip-eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The bench of the patched RTL ran in that check with the tests
``pipeline_reset_stop`` (in the run ``overflow``) and
``pipeline_reset_slow`` (in the run ``latency``), and both printed
``BENCH PASS``. In the first, every stop of ``pix_clk`` inside the
handshake ended the pipeline reset within the interface's length, for
example ``pix_clk stopped high after edge 2, pipeline reset ended 183.724
ns after it started again, at most 324.000 ns``. ``frozen`` passed its 8
items, with the note ``clock_tree: frozen.except allows 1 changes`` (the
new sink), as on the trial.

Its figures in ``runs/signoff.csv``: setup +0.233 ns and hold +0.113 ns
(release 1.5's), workload power 32.610 mW (32.606 on release 1.5), wire
length 2.54335e6 um (2.54333e6), 765,742 um2 of standard cells, line rate
47,348 lines/s and latency 58 cycles. ``frozen`` counted 10 nets routed
again (``nets_rerouted``), against the configuration's bound of 60.

What was not run, and what was seen
-----------------------------------

* The end of run 42: release 1.5's and release 1.6's own checks and
  planted faults were still running at landing, and the command's own
  summary and exit status were not seen. The command fails on the proofs
  in any case (above).
* ``signoff run --release`` on ``mandrel_chip_eco4``, ``make handoff`` of
  release 1.6, and the clock report and pad list of release 1.6 (which its
  own checks write to ``doc/``) were not run. The clock report and pad list
  in ``doc/`` are still release 1.5's, from run 40.
* A clean ``make signoff`` of the five releases took longer on this
  machine than the part of a session that it is given: release 1.2's flow
  alone took 112 minutes (65 in run 40), and each signoff run 69 to 81.
* Unchanged from *Run 41t*: no bench test sends a pipeline-reset command
  while the previous one is still being released; ``scripts/eco4.mk``
  repeats the shape of ``scripts/eco3.mk``; a stage key that names a
  missing file is not refused; the reported 60 ns lower end of the
  slow-clock fault was not reproduced.

