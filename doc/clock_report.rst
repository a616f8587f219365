.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 17b, measured on
``6_final.odb`` (commit 792f8c9) with parasitics from ``6_final.spef``.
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

* Skew of ``core_clk`` at the slow corner in ``func``, ``shift`` and
  ``mbist``, 0.651 ns against 0.6 ns.

Hold buffers
------------

The flow's hold repair adds cells named ``hold<N>``. The planned delay cells
of the SRAM wrappers serve hold as well, so the share counts both. Together
they take 2.44% of the standard-cell area, against a limit of 10%.

.. list-table:: Hold-buffer share (run 17b)
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um²)
   * - Hold repair
     - 704
     - 11,487
   * - Planned delay cells
     - 359
     - 5,862
   * - All standard cells
     -
     - 711,544

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,133 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 17b)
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
     - 2.530 / 2.734 / 3.054
     - 2.403 / 2.614
     - 0.651
     - 0.248
     - 142
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (skew)
   * - ``core_clk``
     - typical
     - 1.665 / 1.823 / 2.078
     - 1.581 / 1.798
     - 0.496
     - 0.169
     - 94 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.157 / 1.295 / 1.510
     - 1.106 / 1.325
     - 0.404
     - 0.112
     - 85
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.030 / 2.057 / 2.124
     -
     - 0.094
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.302 / 1.323 / 1.357
     -
     - 0.054
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.878 / 0.895 / 0.922
     -
     - 0.044
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.206 / 1.213 / 1.236
     -
     - 0.029
     -
     - 72
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.781 / 0.787 / 0.801
     -
     - 0.019
     -
     - 48 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.522 / 0.528 / 0.536
     -
     - 0.014
     -
     - 34
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.772 / 2.805 / 2.820
     -
     - 0.048
     -
     - 64
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.824 / 1.847 / 1.857
     -
     - 0.033
     -
     - 42 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.291 / 1.306 / 1.314
     -
     - 0.023
     -
     - 29
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 17b, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.460
     - 0.274
     - 0.594
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.484
     - 0.250
     - 0.570
     - 64
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.529
     - 0.205
     - 0.525
     - 44
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.403
     - 0.331
     - 0.651
     - 75
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.492
     - 0.242
     - 0.562
     - 71
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.409
     - 0.325
     - 0.645
     - 63
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.463
     - 0.271
     - 0.591
     - 66
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.579
     - 0.154
     - 0.474
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.311
     - 0.631
     - 70
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.614
     - 0.120
     - 0.440
     - 79

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,894 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 17b)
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
     - 2.530 / 2.712 / 3.054
     - 2.403 / 2.614
     - 0.651
     - 0.226
     - 142
     - 3.5 / 0.6 / - / -
     - FAIL (skew)
   * - ``core_clk``
     - typical
     - 1.621 / 1.800 / 2.078
     - 1.581 / 1.798
     - 0.496
     - 0.145
     - 94 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.098 / 1.272 / 1.510
     - 1.106 / 1.325
     - 0.412
     - 0.089
     - 85
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.536 / 2.564 / 2.630
     -
     - 0.094
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.621 / 1.642 / 1.676
     -
     - 0.054
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.098 / 1.115 / 1.142
     -
     - 0.044
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 2.873 / 2.880 / 2.902
     -
     - 0.029
     -
     - 72
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 1.959 / 1.965 / 1.978
     -
     - 0.019
     -
     - 48 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.429 / 1.435 / 1.443
     -
     - 0.014
     -
     - 34
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.772 / 2.805 / 2.820
     -
     - 0.048
     -
     - 64
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.824 / 1.847 / 1.857
     -
     - 0.033
     -
     - 42 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.291 / 1.306 / 1.314
     -
     - 0.023
     -
     - 29
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 17b, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.460
     - 0.252
     - 0.594
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.484
     - 0.228
     - 0.570
     - 64
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.529
     - 0.183
     - 0.525
     - 44
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.403
     - 0.309
     - 0.651
     - 75
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.492
     - 0.220
     - 0.562
     - 71
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.409
     - 0.303
     - 0.645
     - 63
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.463
     - 0.249
     - 0.591
     - 66
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.579
     - 0.133
     - 0.474
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.289
     - 0.631
     - 70
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.614
     - 0.098
     - 0.440
     - 79

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,133 flops and 20 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 17b)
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
     - 2.530 / 2.734 / 3.054
     - 2.403 / 2.614
     - 0.651
     - 0.248
     - 142
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (skew)
   * - ``core_clk``
     - typical
     - 1.665 / 1.823 / 2.078
     - 1.581 / 1.798
     - 0.496
     - 0.169
     - 94 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.157 / 1.295 / 1.510
     - 1.106 / 1.325
     - 0.404
     - 0.112
     - 85
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.030 / 2.057 / 2.124
     -
     - 0.094
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.302 / 1.323 / 1.357
     -
     - 0.054
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.878 / 0.895 / 0.922
     -
     - 0.044
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.206 / 1.213 / 1.236
     -
     - 0.029
     -
     - 72
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.781 / 0.787 / 0.801
     -
     - 0.019
     -
     - 48 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.522 / 0.528 / 0.536
     -
     - 0.014
     -
     - 34
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.772 / 2.805 / 2.820
     -
     - 0.048
     -
     - 64
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.824 / 1.847 / 1.857
     -
     - 0.033
     -
     - 42 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.291 / 1.306 / 1.314
     -
     - 0.023
     -
     - 29
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 17b, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.460
     - 0.274
     - 0.594
     - 92
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.460
     - 0.274
     - 0.594
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.484
     - 0.250
     - 0.570
     - 64
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.484
     - 0.250
     - 0.570
     - 64
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.529
     - 0.205
     - 0.525
     - 44
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.529
     - 0.205
     - 0.525
     - 44
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.403
     - 0.331
     - 0.651
     - 75
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.403
     - 0.331
     - 0.651
     - 75
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.492
     - 0.242
     - 0.562
     - 71
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.492
     - 0.242
     - 0.562
     - 71
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.409
     - 0.325
     - 0.645
     - 63
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.409
     - 0.325
     - 0.645
     - 63
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.463
     - 0.271
     - 0.591
     - 66
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.463
     - 0.271
     - 0.591
     - 66
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.579
     - 0.154
     - 0.474
     - 71
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.579
     - 0.154
     - 0.474
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.311
     - 0.631
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.423
     - 0.311
     - 0.631
     - 70
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.614
     - 0.120
     - 0.440
     - 79
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.614
     - 0.120
     - 0.440
     - 79
