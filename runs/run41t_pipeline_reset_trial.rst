Run 41t: the pipeline-reset acknowledge in metal, trial on release 1.5
=======================================================================

Release 1.6 takes the pixel side's pipeline-reset acknowledge from a new
``pix_clk`` flop that rises on the edge that clears the input FIFO's write
pointer (*Mandrel-MFD specification*, section Pipeline-reset acknowledge).
It is the first metal-only fix that uses a spare flop. This trial built
releases 1.2 to 1.5 again from commit 604b430 in a clone of its own (the
machine had been replaced, so no earlier build was left), then ran the ECO 4
stages of commit 52c3890 on that release 1.5 database, and signed the
result off with every check but the bench's.

The fault on release 1.5
------------------------

The bench tests ``pipeline_reset_stop`` and ``pipeline_reset_slow``
(``eco/pipeline_reset/tb.patch``) send six short lines, apply a pipeline
reset, and then send ten full lines of the case ``reset_after``, whose
events are the model's for a chip just out of reset. The first stops
``pix_clk`` high inside the handshake and starts it again, the second runs
``pix_clk`` at 120 ns with no stop. Both also hold the pipeline reset to
the interface's 24 cycles plus 6 ``pix_clk`` periods. On release 1.5's
patched RTL both fail, in the bench's own words:

::

    run pipeline_reset_slow: case reset_after: event 0 is 00803632 (line 4,
      column 13, scale 2, score 50), expected 0080cb15 (line 4, column 50,
      scale 3, score 21)
    run pipeline_reset_stop: read of LINES returned 0006, expected 0002,
      after: pix_clk stopped high after edge 2, pipeline reset ended
      59.724 ns after it started again, at most 324.0

On release 1.6's patched RTL the same bench passed all 17 items, with
``lines_per_s`` 47,348 and latency 58 cycles as on release 1.5. The new
tests join the runs ``latency`` and ``overflow``. In a scratch configuration
on the patched RTL (4 threads), mutants caught were 27 of 30 (90%) and 18
of 20 in control logic, and coverage 99.26% of lines and 98.31% of
branches, release 1.5's figures. Two scratch mutants of the patched RTL
(a longer settle with a later acknowledge, and a core that does not wait
for the acknowledge) failed the new length and line checks.

The rewiring
------------

``make eco4-assign`` took the spare flop ``spare_c18_sdfrbp_1_1``, 83 um
from the request synchroniser and 96.3 um from the farthest pin it joins.
The check of the list before routing gave:

::

    flop spare_c18_sdfrbp_1_1: clock from cell u_core.u_pix_clock_mux.u_cell
      with 8 sinks, reset net13254, data from
      u_core.u_pixel_capture.u_pipe_req_sync.q$_DFF_PN0_
    chains: 1225 1226 1226 1226 scan flops, 0 on no chain
    flop fix check: pass

Without the three chain moves (``make eco4-fix-check-fault``) it failed on
``chains of 1225 to 1227 flops differ by more than one``. The metal stage
rewired 10 nets and made one (``metal fix: 1 spares, 1 new nets, 10 nets
rewired``), and its detailed route ended with no violation after two
passes (38, then 0) and no antenna violation, so no jumper round ran. The
cell comparison passed on 159,099 cells, and ``make eco4-compare-fault``
failed it with one cell added. The stages took 23 minutes on 6 threads.

Sign-off of the trial
---------------------

``signoff run signoff/mandrel_chip_eco4.toml --only`` every check but
``bench``, ``coverage``, ``mutants`` and ``gatesim`` (10 threads, without
``--record``), on the trial database:

::

    PASS  lock, design, size, structure, placement, antenna, grid,
          parasitics, electrical, slack, corners, equiv, macros, clocks,
          exceptions, constrained, sdc, frozen, routing, power, ir, rtl, lvs
    FAIL  crossings    25 of 26 items passed (see below)
    drc          still running when this record was written (02:19, 67
                 minutes in); its verdict is not known here

The worst slacks read from the run's reports are those of release 1.5:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``func`` and ``mbist``
     - +0.233
     - +0.113
   * - ``shift``
     - +2.402
     - +0.113

``frozen`` passed its 8 items, with the note ``clock_tree: frozen.except
allows 1 changes`` (the new sink). ``equiv`` proved the layout equal to the
resynthesised patched RTL (6 of 6 items) and ``rtl`` passed 7 of 7, with
58 of 17,727 compare points resting on 20,000 random cycles (the Gaussian
row outputs, as on earlier releases). LVS matched 27 of 27 items.

``crossings`` failed in that run on the entry of release 1.5's acknowledge
(``u_pipe_req_sync.q ... matches no crossing``): the synchronised request
no longer crosses, and an entry that matches nothing fails. The entry moved
from the settings common to all releases into releases 1.2 to 1.5's own
configurations, and ``crossings`` alone then passed on the same database.

The own checks on the trial database (``CHIP=eco4``):

* ``make final-check``: ``PASS scan_chains: 4 chains of 1225 1226 1226
  1226 flops, 4903 of 4903 scan flops stitched``, 22 items passed.
* ``make scan-shift-final``: every chain shifted, 4,903 scan flops and
  none on no chain, 157 spare flops left out as tied.
* ``make clocks``: passed, with 689 flops on ``pix_clk`` (one more than
  release 1.5) and a hold-buffer share of 2.83%.
* ``make spares``: 1,738 spare cells in 79 clusters, largest distance
  141.5 um, and ``make spares-used-fault``, ``make spare-fault``, ``make
  scan-shift-fault`` and ``make clock-report-fault`` failed their planted
  faults as they must.
* ``make eco4-fix-check-fault`` and ``make eco4-compare-fault`` (above).

The other own checks (``make xsim``, ``pads``, ``em``, ``tm2``,
``layers``, ``fill`` and their faults) did not run on the trial.

.. image:: images/metal_fix_41t.png
   :width: 400

The trial's routed chip (``metal_fix_image.tcl``, with the used spare and
its nets drawn alone, which at this scale stay within one pixel beside the
capture logic).

What was not run, and what was seen
------------------------------------

* The bench, coverage, mutants and gate simulation of ``mandrel_chip_eco4``
  were not run on the trial database. The bench on the patched RTL ran in
  a scratch configuration (above). They run in the next ``make signoff``.
* No ``make signoff`` of commit 52c3890 or later has run, so release 1.6 is
  not signed off, and no hand-off views of it were made.
* In the trial clone the prerequisite of ``make eco4-assign`` on release
  1.5's GDS was taken out, so that ECO 4 could start while that GDS was
  being filled. Its key then read release 1.5's last key before that key
  was written, and a later own check ran the assignment and the metal stage
  again, with the same list. The signed-off files are those of the first
  metal run. In ``make signoff`` the prerequisite stands. A stage key that
  names a missing file is not refused by the stage, which was seen here and
  left as it is.
* ``scripts/eco4.mk`` repeats the shape of ``scripts/eco3.mk``'s metal,
  final and finish stages, as the earlier ECOs repeat each other.
* On release 1.5 the slow-clock fault showed from a ``pix_clk`` period of
  about 80 ns (one of three seeds at 80 ns, every seed from 100 to 200 ns,
  none at 40 or 60 ns), so the reported lower end of 60 ns was not
  reproduced. The fault also made the input FIFO look full after the
  restart, so ``overflow`` and ``STATUS.input_overflow`` rose.
* With the fix the pixel side's share of the pipeline reset is the whole
  6 ``pix_clk`` periods of the interface's figure, and only the core's
  share has room (about 18 of 24 cycles). The bench measured 221.0 ns
  against 324 ns at 20 ns, and 637.5 to 739.5 ns against 924 ns at 120 ns.
* No bench test sends a pipeline-reset command while the previous one is
  still being released (the pending command in ``control_registers``).
* The twelve bench runs took 34.2 s of CPU together under this trial's
  load, close to the 40 s that the bench allows.
