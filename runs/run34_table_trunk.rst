Runs 34 and 35: the sigma table out of the spine's mouth, and buffered clock trunks
===================================================================================

Run 31 (record *Runs 29 and 30*) ended ``SIGNOFF OPEN`` with setup -0.258 ns
on the binomial column's adder into ``quartic``, and ``make clocks`` failed
with ``core_clk`` flops from 3.168 to 4.501 ns and a skew of 1.352 ns at the
slow corner. This record gives the causes read on run 31's databases, the
fix (commit f1bea11), trial 34t judged at the tree and global-route stages,
run 34, a clean ``make signoff`` of f1bea11, the trials after it and run
35, a clean ``make signoff`` of 77d53b5.

Causes
------

Read on run 31's databases (short OpenROAD scripts outside the flow, run
once for this record; clock arrivals at the slow corner without derates,
on the final database with the slow-corner SPEF of the ECO's last round,
and on the tree-stage database with the flow's placement estimate):

* **The table in the spine's mouth.** The reciprocal-sigma table stood
  centred on the column tops (1,244 to 1,481 um by 1,372 to 1,563 um),
  leaving two passages of 77 um between it and the columns for every net
  between the spine and the logic north of it. The line window's
  registers were placed in the spine (y 1,028 to 1,217 um) and the
  binomial column's registers north of the table (y 1,425 to 1,803 um),
  so the adder between them crossed it; before the ECO its worst nets
  carried 0.46 to 0.50 pF (record *Runs 29 and 30*).
* **A register-tree net round the table.** On the final database 31
  flops at about (1,240 to 1,310, 1,700 to 1,800) um, of the ring bridge,
  the control registers and the Gaussian bank, arrived at 4.67 ns, 1.2 ns
  after the tree stage's estimate for them. Their clock came through
  ``clkbuf_5_23__f_core_clk_core_regs`` at (1,501, 1,334) um, in the east
  passage below the table, whose routed net to six leaf buffers north-west
  of the table carried 0.667 pF; the leaf buffers' delay behind it was
  1.116 ns. These flops set ``make clocks``' insertion (4.501 ns) and most
  of its skew (1.352 ns).
* **The trunk.** From the ``core_clk`` pad's output (0.331 ns) the net
  repair of the tree builder had put two ``sg13g2_buf_16`` repeaters near
  the pad and left one net of 0.420 pF to the roots of the register tree
  and of the clock gates' tree, in the spine; its far end saw a 0.742 ns
  slew, and the roots' outputs came at 1.35 to 1.41 ns. Every branch is
  balanced to the latest one, so this is in every insertion.
* **Delay chains.** The latest branch at the tree stage was the CFAR's
  shift gate (388 flops, 3.347 ns); the register tree on the pad got 13
  delay buffers (1.6 ns) to meet it, and the SRAMs up to 12.

Fix (f1bea11)
-------------

* ``macro_place.tcl``: the table stands at the east end of the band
  between the column tops and the notch, turned with its pins to the west
  (``R270``, 2,150.88 to 2,342.22 um by 1,421.28 to 1,658.08 um), 20 um
  from the core's east edge. A hard keep-out of 40 um lies on its pin edge,
  soft ones between it and the column top, the notch and the core's edge;
  its hard keep-outs stay 10 um clear of the east column's and of the
  notch, since the tree builder merges touching hard blockages into one
  box. ``pdn.tcl`` gives it the grid of the turned macros.
* ``clock_trunk.tcl``, sourced right after the tree builder: the net
  repair's repeaters between each clock pad and its first fanout are taken
  out, and ``sg13g2_buf_16`` cells go on the line from the pad's output to
  the centre of the roots, one every 350 um or less (``core_clk``: six
  over 2,173 um; ``ring_clk`` three over 1,368 um; ``pix_clk`` one over
  624 um).

Trial 34t: the fix on run 31's synthesis, to global route
---------------------------------------------------------

The working tree of f1bea11 with run 31's synthesis result (the same RTL
and synthesis settings), ``make cts`` and ``make grt`` on 8 threads. The
clean run 34 gave the same figures at these stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Trial 34t
   * - Placement's timing-driven worst slack (ideal clocks)
     - -1.236 ns
     - -0.936 ns
   * - Tree stage: setup before its repair, slow, ``core_clk``
     - -1.134 ns, 42 endpoints
     - -0.181 ns, 14 endpoints
   * - Tree stage: setup after its repairs
     - -0.846 ns, 14 endpoints
     - +0.153 ns
   * - Tree stage: latest ``core_clk`` branch (estimate, no derates)
     - 3.347 ns
     - 3.115 ns
   * - Global route: overflow, router's time
     - 3 gcells (first route); the stage took 25.9 minutes
     - 0; 30 s, the stage 5 minutes
   * - Global-route stage: setup at its start and end (its estimate)
     - -2.976 ns before the ECO (run 31's stage)
     - -0.362 and -0.278 ns

At the tree stage the binomial column's registers stood at x 1,034 to 1,367
um, y 1,633 to 1,879 um, and the line window at y 1,425 to 1,535 um, both
in the open mouth; the worst endpoints on the placement estimate were the
SRAM read-back compares of the BIST (``nibble_mismatch_reg``, +0.153 ns),
and the table's read path kept +0.374 ns.

On the routed and extracted chip (slow corner, no derates) the ``core_clk``
root's output came at 1.240 ns in run 34's first ECO round, against 1.366 ns
on run 31's final database; on the tree stage's estimate it came at 1.486 ns
in trial 34t. Taken out and laid again on trial 34t's tree with other
spacings (slow corner, placement estimate, no derates), the trunk put the
root's output at 2.307 ns with no buffer, 1.462 ns with one every 350 um,
1.403 ns every 600 um, 1.431 ns every 800 um and 1.557 ns every 1,200 um.

Run 34: clean ``make signoff`` of f1bea11
-----------------------------------------

``make signoff`` as one command from a clean checkout of f1bea11, 8 threads,
the locked limits beside it, 16:44 to 18:20 on 2026-12-27 (96 minutes, with
trials beside it). Its tree stage and global route gave trial 34t's figures.
Detailed routing took 14.8 minutes and ended with no violation. The routed
chip came into the ECO with setup +0.100 ns and hold -0.009 ns at the fast
corner (the flow's reading with derates on its extraction); the balancing
aimed no branch late (``FLW-0988``: 0), and both rounds ended at +0.149 ns
setup and +0.095 ns hold.

Sign-off: ``SIGNOFF FAIL``, 28 checks passing. The one failing check is
slack, and only because the pending row ``mandrel_chip:slack`` had nothing
failing under it ("remove the row"): every setup, hold, recovery, removal
and pulse-width item passed. The row was removed (77d53b5).

.. list-table:: Sign-off figures of run 34 (``report.json``)
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 34
   * - Setup, worst over modes, slow corner
     - -0.258 ns
     - +0.206 ns (``func`` and ``mbist``; ``shift`` +2.364 ns)
   * - Hold, worst over modes and corners
     - +0.116 ns
     - +0.121 ns (fast corner)
   * - Skew at the port registers, clock-pin slew
     - 0.180 ns, 94 ps
     - 0.275 ns, 85 ps
   * - Slew, capacitance, fanout; antennas; DRC; LVS
     - pass; pass; pass (2,262 s); 27 of 27
     - pass; pass; pass (1,928 s); 27 of 27
   * - Static IR drop, worst rail; workload power
     - 0.248%; 35.2 mW
     - 0.242%; 32.9 mW
   * - Standard-cell area
     - 767,177 um2
     - 740,277 um2

Worst setup paths at the slow corner in ``func`` (sign-off's
``setup.rpt``): the BIST's read-back compares of line buffers 1 and 0, from
the macro's ``A_DOUT`` into ``nibble_mismatch_reg`` (+0.206, +0.238,
+0.261, +0.274 and +0.289 ns), then the event outputs against ``evt_clk``
(+0.895 ns). The adder into ``quartic`` no longer shows among them.

``make clocks`` passed on run 34's final database (slow corner, ``func``,
no derates): ``core_clk`` flops 2.772 / 2.958 / 3.196 ns (min / mean /
max), the ten SRAM pins 2.640 to 2.728 ns and 0.271 ns ahead of the
register mean, skew 0.556 ns; typical 1.801 / 1.924 / 2.115 ns with skew
0.408 ns and 88 ps of worst clock-pin slew; fast skew 0.306 ns; ``shift``
the same for ``core_clk``; hold buffers and planned delays 2.78% of the
standard-cell area (901 hold cells, 14,713 um2). Run 31 read 3.168 /
3.518 / 4.501 ns and a skew of 1.352 ns.

Of the other own checks, all passed but ``make final-check``: one capture
register, ``u_line_buffer_0.captured_word[63]``, stood 0.8 um past its
macro's east end (1,151.04 to 1,167.84 um against 1,167.04 um); the same
check failed on trial 34t's placed database. ``capture_place.tcl`` put it
a flop's width inside the end, and legalization moved it one more flop's
width east. Since fcebae3 the capture registers keep two flops' widths
inside both ends of their macro; ``make check`` on the placed database of
fcebae3's working tree (trial 36t, run 34's synthesis and floorplan) then
passed 23 of 23 items.

.. image:: images/route_34.png
   :width: 400

Trial 35t: trunk buffers every 600 um and larger sink buffers, on run 34's placement
-------------------------------------------------------------------------------------

Run 34's synthesis, floorplan and placement, then ``make eco`` with the
tree-stage settings of fcebae3 (6 threads): ``CLOCK_TRUNK_SPACING_UM``
600 (three trunk buffers on ``core_clk``, two on ``ring_clk``) and
``sg13g2_buf_8`` for clock sinks on long wires. ``make clocks``' script was
run on the second ECO round's database with its SPEF; no sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Trial 35t
   * - Tree stage: latest ``core_clk`` branch; setup after the stage
     - 3.115 ns; +0.153 ns
     - 3.038 ns; +0.142 ns
   * - Routed, into the ECO: setup; latest branch on the extraction
     - +0.100 ns; 2.990 ns
     - +0.123 ns; 2.751 ns
   * - After the ECO's first round, routed: setup; hold (fast)
     - +0.149 ns; +0.056 ns
     - +0.173 ns; +0.062 ns
   * - ``core_clk`` flops, slow, ``func`` (min / mean / max)
     - 2.772 / 2.958 / 3.196 ns (final database)
     - 2.526 / 2.715 / 2.959 ns (ECO's database)
   * - SRAM pins; ahead of the register mean; skew
     - 2.640 to 2.728 ns; 0.271 ns; 0.556 ns
     - 2.396 to 2.547 ns; 0.253 ns; 0.563 ns

The trunk took 0.24 ns off every branch, but the skew stayed: in both it
runs from an SRAM pin to ``u_line_writer.write_data[32]``, one of five
write-data flops in the channel between line buffers 2 and 3, whose leaf
of the line writer's write-gate tree stands above line buffer 3 at (871,
1,414) um and reaches their ECO buffer at (724, 1,096) um on 0.276 pF
round the macro; that buffer's output comes 0.37 ns after the leaf's (the
``sg13g2_buf_8`` of trial 35t as the ``sg13g2_buf_4`` of run 34), and
the five flops stand 0.24 ns above the register mean. The SRAM pins spread
over 0.15 ns round their lead.

Run 35: clean ``make signoff`` of 77d53b5
-----------------------------------------

``make signoff`` as one command from a clean checkout of 77d53b5 (fcebae3's
flow, the slack row removed from ``signoff/pending``), 8 threads, the
locked limits beside it, 18:14 to 19:47 on 2026-12-27 (93 minutes; trial
35t and a CI run beside it for part of that time). Its tree stage ended at
+0.054 ns setup and its global-route stage at -0.122 ns on that stage's
estimate, with no overflow; detailed routing took 12.8 minutes and ended
with no violation. The routed chip came into the ECO at +0.172 ns setup
and +0.009 ns hold (fast), the latest ``core_clk`` branch at 2.686 ns on
the extraction, and both rounds ended at +0.211 ns setup and +0.091 ns
hold.

Sign-off: ``SIGNOFF PASS mandrel_chip: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Every own check and every planted fault
of them passed in the same command, which exited 0.

.. list-table:: Sign-off figures of run 35 (``report.json``)
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35
   * - Setup, worst over modes, slow corner
     - +0.206 ns
     - +0.282 ns (``func`` and ``mbist``; ``shift`` +2.521 ns); event
       outputs +0.918 ns
   * - Hold, worst over modes and corners
     - +0.121 ns
     - +0.111 ns (fast corner; slow +0.120 ns)
   * - Skew at the port registers, clock-pin slew
     - 0.275 ns, 85 ps
     - 0.263 ns, 95 ps
   * - DRC; LVS
     - pass (1,928 s); 27 of 27
     - pass (1,996 s); 27 of 27
   * - Static IR drop per rail; workload power
     - 0.242%; 32.9 mW
     - 0.221% VDD, 0.213% VSS; 32.5 mW
   * - Standard-cell area
     - 740,277 um2
     - 740,047 um2

Worst paths at the slow corner in ``func`` (sign-off's ``setup.rpt``): the
BIST's read-back compares, from ``A_DOUT`` of line buffers 0, 1 and 5 into
``nibble_mismatch_reg`` (+0.282, +0.296, +0.309, +0.320 and +0.321 ns),
then the event outputs (+0.918 ns). Worst hold at the fast corner: between
write-data flops of the line writer (+0.111 and +0.112 ns), a BIST compare
register (+0.118 ns) and the CFAR into line buffer 5's pixel register
(+0.121 ns).

``make clocks`` (slow corner, no derates, final database and SPEF):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``core_clk`` flops min / mean / max (ns)
     - SRAM pins (ns)
     - Skew (ns)
     - SRAM pins ahead (ns)
   * - ``func``, slow
     - 2.454 / 2.636 / 2.884
     - 2.353 to 2.423
     - 0.530
     - 0.247
   * - ``func``, typical
     - 1.608 / 1.726 / 1.918
     - 1.532 to 1.624
     - 0.386
     - 0.161
   * - ``func``, fast
     - 1.122 / 1.202 / 1.357
     - 1.065 to 1.164
     - 0.292
     - 0.104
   * - ``shift``, slow
     - 2.454 / 2.650 / 2.884
     - 2.353 to 2.423
     - 0.530
     - 0.262

The latest flop is ``u_line_writer.write_data[1]`` and the skew runs from
line buffer 1's ``A_CLK`` to it; worst clock-pin slew 96 ps at the typical
corner; hold buffers and planned delays 2.87% of the standard-cell area
(941 hold cells, 15,366 um2). The closure's aims of about 3.2 ns and 0.45
ns: insertion is met (2.884 ns at most), skew is not (0.530 ns, limit 0.6
ns), for the write-data leaf round line buffer 3 read in trial 35t.

``make handoff`` in the same checkout after it read every view back
without a failing item (release 1.1).

.. image:: images/route_35.png
   :width: 400

Not run: ``signoff run --release``; a run of the same commit on other
thread counts.
