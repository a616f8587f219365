.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 23, measured on
``6_final.odb`` (commit af5097a-dirty) with parasitics from ``6_final.spef``.
``make clocks`` writes this file again from the next final database.

Every mode is timed at the slow, typical and fast corners, in one OpenROAD run
each, with propagated clocks and without the constraints' OCV derates.
Insertion runs from the clock edge at the pad to the clock pin of every flop
and SRAM macro, and skew is the spread over the flops and SRAM clock pins of
one clock together. The SRAM pins are ahead by the register mean less their
own mean, and the slew is the worst rise or fall transition at a clock pin.

The requirements hold insertion under 3.5 ns, skew under 0.6 ns and the hold
buffers under 10% of the standard-cell area. Clock-pin slew may reach 150 ps
at the typical corner, the sign-off bar. *Mandrel-MFD specification*, section
Clock tree, aims the SRAM clock pins 0.2 to 0.3 ns ahead of the register mean
to give the 8.5 ns read its time. We judge that aim at the slow corner in
``func`` and ``mbist`` only, because the distance shrinks with the delays at
the faster corners and the 40 ns shift period does not need it.

These figures miss their limits, so ``make clocks`` fails:

* Insertion of ``core_clk`` at the slow corner in ``func``, ``shift`` and
  ``mbist``, 4.222 ns against 3.5 ns.
* Insertion of ``evt_clk`` at the slow corner in ``func``, ``shift`` and
  ``mbist``, 3.890 ns against 3.5 ns.
* Skew of ``core_clk`` at the fast corner in ``func``, ``shift`` and
  ``mbist``, 0.785 ns against 0.6 ns.
* Skew of ``core_clk`` at the slow corner in ``func``, ``shift`` and
  ``mbist``, 1.660 ns against 0.6 ns.
* Skew of ``core_clk`` at the typical corner in ``func``, ``shift`` and
  ``mbist``, 1.084 ns against 0.6 ns.
* SRAM pins ahead of ``core_clk`` at the slow corner in ``func`` and
  ``mbist``, 0.414 ns against 0.2 to 0.3 ns.

Hold buffers
------------

The flow's hold repair adds cells named ``hold<N>``. The planned delay cells
of the SRAM wrappers serve hold as well, so the share counts both. Together
they take 5.35% of the standard-cell area, against a limit of 10%.

.. list-table:: Hold-buffer share (run 23)
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um²)
   * - Hold repair
     - 2,171
     - 35,484
   * - Planned delay cells
     - 359
     - 5,862
   * - All standard cells
     -
     - 773,031

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,133 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 23)
   :header-rows: 1
   :widths: 10 8 16 12 7 7 9 17 14

   * - Clock
     - Corner
     - Flop insertion min / mean / max (ns)
     - SRAM insertion min / max (ns)
     - Skew (ns)
     - SRAM pins ahead (ns)
     - Worst slew (ps)
     - Limits (insertion, skew, ahead in ns / slew in ps)
     - Verdict
   * - ``core_clk``
     - slow
     - 2.561 / 3.209 / 4.222
     - 2.739 / 2.925
     - 1.660
     - 0.414
     - 105
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (insertion, skew, SRAM pins ahead)
   * - ``core_clk``
     - typical
     - 1.731 / 2.128 / 2.816
     - 1.800 / 1.904
     - 1.084
     - 0.272
     - 74 (0 over)
     - 3.5 / 0.6 / - / 150
     - FAIL (skew)
   * - ``core_clk``
     - fast
     - 1.240 / 1.505 / 2.025
     - 1.248 / 1.411
     - 0.785
     - 0.184
     - 63
     - 3.5 / 0.6 / - / -
     - FAIL (skew)
   * - ``pix_clk``
     - slow
     - 2.104 / 2.175 / 2.331
     -
     - 0.227
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.346 / 1.394 / 1.482
     -
     - 0.136
     -
     - 33 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.902 / 0.942 / 1.003
     -
     - 0.101
     -
     - 24
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.243 / 1.252 / 1.279
     -
     - 0.035
     -
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.813 / 0.822 / 0.838
     -
     - 0.025
     -
     - 42 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.561 / 0.570 / 0.582
     -
     - 0.021
     -
     - 24
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.816 / 3.875 / 3.890
     -
     - 0.074
     -
     - 43
     - 3.5 / 0.6 / - / -
     - FAIL (insertion)
   * - ``evt_clk``
     - typical
     - 2.460 / 2.518 / 2.533
     -
     - 0.073
     -
     - 30 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.704 / 1.762 / 1.776
     -
     - 0.072
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 23, limits 3.5 ns insertion and 0.6 ns skew)
   :header-rows: 1
   :widths: 44 12 11 13 10 10

   * - Instance
     - Pin
     - Insertion (ns)
     - Ahead of the register mean (ns)
     - Skew (ns)
     - Slew (ps)
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_CLK``
     - 2.925
     - 0.284
     - 1.296
     - 86
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.773
     - 0.437
     - 1.449
     - 75
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.841
     - 0.369
     - 1.381
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.789
     - 0.420
     - 1.432
     - 78
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.805
     - 0.404
     - 1.417
     - 83
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.763
     - 0.446
     - 1.459
     - 75
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.788
     - 0.421
     - 1.434
     - 74
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.739
     - 0.471
     - 1.483
     - 81
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.749
     - 0.461
     - 1.473
     - 69
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.781
     - 0.429
     - 1.441
     - 105

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,894 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 23)
   :header-rows: 1
   :widths: 10 8 16 12 7 7 9 17 14

   * - Clock
     - Corner
     - Flop insertion min / mean / max (ns)
     - SRAM insertion min / max (ns)
     - Skew (ns)
     - SRAM pins ahead (ns)
     - Worst slew (ps)
     - Limits (insertion, skew, ahead in ns / slew in ps)
     - Verdict
   * - ``core_clk``
     - slow
     - 2.561 / 3.201 / 4.222
     - 2.739 / 2.925
     - 1.660
     - 0.406
     - 105
     - 3.5 / 0.6 / - / -
     - FAIL (insertion, skew)
   * - ``core_clk``
     - typical
     - 1.731 / 2.118 / 2.816
     - 1.800 / 1.904
     - 1.084
     - 0.262
     - 74 (0 over)
     - 3.5 / 0.6 / - / 150
     - FAIL (skew)
   * - ``core_clk``
     - fast
     - 1.240 / 1.495 / 2.025
     - 1.248 / 1.411
     - 0.785
     - 0.174
     - 63
     - 3.5 / 0.6 / - / -
     - FAIL (skew)
   * - ``pix_clk``
     - slow
     - 3.107 / 3.178 / 3.334
     -
     - 0.227
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 2.031 / 2.080 / 2.168
     -
     - 0.136
     -
     - 33 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.409 / 1.449 / 1.510
     -
     - 0.101
     -
     - 24
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 2.916 / 2.925 / 2.951
     -
     - 0.035
     -
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 1.903 / 1.912 / 1.928
     -
     - 0.025
     -
     - 42 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.335 / 1.344 / 1.356
     -
     - 0.021
     -
     - 24
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.816 / 3.875 / 3.890
     -
     - 0.074
     -
     - 43
     - 3.5 / 0.6 / - / -
     - FAIL (insertion)
   * - ``evt_clk``
     - typical
     - 2.460 / 2.518 / 2.533
     -
     - 0.073
     -
     - 30 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.704 / 1.762 / 1.776
     -
     - 0.072
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 23, limits 3.5 ns insertion and 0.6 ns skew)
   :header-rows: 1
   :widths: 44 12 11 13 10 10

   * - Instance
     - Pin
     - Insertion (ns)
     - Ahead of the register mean (ns)
     - Skew (ns)
     - Slew (ps)
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_CLK``
     - 2.925
     - 0.275
     - 1.296
     - 86
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.773
     - 0.428
     - 1.449
     - 75
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.841
     - 0.360
     - 1.381
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.789
     - 0.411
     - 1.432
     - 78
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.805
     - 0.396
     - 1.417
     - 83
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.763
     - 0.438
     - 1.459
     - 75
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.788
     - 0.413
     - 1.434
     - 74
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.739
     - 0.462
     - 1.483
     - 81
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.749
     - 0.452
     - 1.473
     - 69
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.781
     - 0.420
     - 1.441
     - 105

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,133 flops and 20 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 23)
   :header-rows: 1
   :widths: 10 8 16 12 7 7 9 17 14

   * - Clock
     - Corner
     - Flop insertion min / mean / max (ns)
     - SRAM insertion min / max (ns)
     - Skew (ns)
     - SRAM pins ahead (ns)
     - Worst slew (ps)
     - Limits (insertion, skew, ahead in ns / slew in ps)
     - Verdict
   * - ``core_clk``
     - slow
     - 2.561 / 3.209 / 4.222
     - 2.738 / 2.925
     - 1.660
     - 0.414
     - 105
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (insertion, skew, SRAM pins ahead)
   * - ``core_clk``
     - typical
     - 1.731 / 2.128 / 2.816
     - 1.800 / 1.904
     - 1.084
     - 0.272
     - 74 (0 over)
     - 3.5 / 0.6 / - / 150
     - FAIL (skew)
   * - ``core_clk``
     - fast
     - 1.240 / 1.505 / 2.025
     - 1.248 / 1.411
     - 0.785
     - 0.184
     - 63
     - 3.5 / 0.6 / - / -
     - FAIL (skew)
   * - ``pix_clk``
     - slow
     - 2.104 / 2.175 / 2.331
     -
     - 0.227
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.346 / 1.394 / 1.482
     -
     - 0.136
     -
     - 33 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.902 / 0.942 / 1.003
     -
     - 0.101
     -
     - 24
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.243 / 1.252 / 1.279
     -
     - 0.035
     -
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.813 / 0.822 / 0.838
     -
     - 0.025
     -
     - 42 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.561 / 0.570 / 0.582
     -
     - 0.021
     -
     - 24
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.816 / 3.875 / 3.890
     -
     - 0.074
     -
     - 43
     - 3.5 / 0.6 / - / -
     - FAIL (insertion)
   * - ``evt_clk``
     - typical
     - 2.460 / 2.518 / 2.533
     -
     - 0.073
     -
     - 30 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.704 / 1.762 / 1.776
     -
     - 0.072
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 23, limits 3.5 ns insertion and 0.6 ns skew)
   :header-rows: 1
   :widths: 44 12 11 13 10 10

   * - Instance
     - Pin
     - Insertion (ns)
     - Ahead of the register mean (ns)
     - Skew (ns)
     - Slew (ps)
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_CLK``
     - 2.925
     - 0.284
     - 1.296
     - 86
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.925
     - 0.284
     - 1.296
     - 86
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.773
     - 0.437
     - 1.449
     - 75
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.773
     - 0.437
     - 1.449
     - 75
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.841
     - 0.369
     - 1.381
     - 69
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.841
     - 0.369
     - 1.381
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.789
     - 0.420
     - 1.432
     - 78
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.789
     - 0.420
     - 1.432
     - 78
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.805
     - 0.404
     - 1.417
     - 83
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.805
     - 0.404
     - 1.417
     - 83
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.763
     - 0.446
     - 1.459
     - 75
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.763
     - 0.447
     - 1.459
     - 75
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.788
     - 0.421
     - 1.434
     - 74
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.788
     - 0.421
     - 1.433
     - 74
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.739
     - 0.471
     - 1.483
     - 81
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.738
     - 0.471
     - 1.483
     - 81
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.749
     - 0.461
     - 1.473
     - 69
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.748
     - 0.461
     - 1.473
     - 69
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.781
     - 0.429
     - 1.441
     - 105
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.781
     - 0.429
     - 1.441
     - 105
