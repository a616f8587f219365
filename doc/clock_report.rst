.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 16, measured on
``6_final.odb`` (commit ff1db21) with parasitics from ``6_final.spef``.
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
  ``mbist``, 0.690 ns against 0.6 ns.

Hold buffers
------------

The flow's hold repair adds cells named ``hold<N>``. The planned delay cells
of the SRAM wrappers serve hold as well, so the share counts both. Together
they take 2.82% of the standard-cell area, against a limit of 10%.

.. list-table:: Hold-buffer share (run 16)
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um²)
   * - Hold repair
     - 872
     - 14,230
   * - Planned delay cells
     - 360
     - 5,879
   * - All standard cells
     -
     - 712,615

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,133 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 16)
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
     - 2.311 / 2.468 / 2.794
     - 2.104 / 2.306
     - 0.690
     - 0.233
     - 114
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (skew)
   * - ``core_clk``
     - typical
     - 1.524 / 1.644 / 1.923
     - 1.408 / 1.575
     - 0.515
     - 0.156
     - 94 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.069 / 1.164 / 1.409
     - 1.010 / 1.153
     - 0.399
     - 0.101
     - 87
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.030 / 2.058 / 2.125
     -
     - 0.096
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.303 / 1.323 / 1.358
     -
     - 0.055
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.878 / 0.895 / 0.923
     -
     - 0.045
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.208 / 1.215 / 1.238
     -
     - 0.030
     -
     - 72
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.783 / 0.788 / 0.802
     -
     - 0.019
     -
     - 48 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.523 / 0.529 / 0.537
     -
     - 0.014
     -
     - 34
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.314 / 2.458 / 2.488
     -
     - 0.175
     -
     - 96
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.524 / 1.621 / 1.644
     -
     - 0.120
     -
     - 76 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.078 / 1.148 / 1.164
     -
     - 0.086
     -
     - 67
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 16, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.255
     - 0.213
     - 0.539
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.255
     - 0.213
     - 0.539
     - 65
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.206
     - 0.262
     - 0.588
     - 44
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.279
     - 0.190
     - 0.516
     - 76
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.236
     - 0.232
     - 0.558
     - 71
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.104
     - 0.365
     - 0.690
     - 63
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.143
     - 0.326
     - 0.651
     - 65
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.303
     - 0.165
     - 0.491
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.306
     - 0.162
     - 0.488
     - 70
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.266
     - 0.202
     - 0.528
     - 80

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,894 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 16)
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
     - 2.200 / 2.479 / 2.794
     - 2.104 / 2.306
     - 0.690
     - 0.243
     - 114
     - 3.5 / 0.6 / - / -
     - FAIL (skew)
   * - ``core_clk``
     - typical
     - 1.486 / 1.643 / 1.923
     - 1.408 / 1.575
     - 0.515
     - 0.155
     - 94 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.065 / 1.156 / 1.409
     - 1.010 / 1.153
     - 0.399
     - 0.094
     - 87
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.541 / 2.570 / 2.637
     -
     - 0.096
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.628 / 1.648 / 1.683
     -
     - 0.055
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.103 / 1.120 / 1.147
     -
     - 0.045
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 2.200 / 2.206 / 2.229
     -
     - 0.030
     -
     - 72
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 1.486 / 1.492 / 1.505
     -
     - 0.019
     -
     - 48 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.065 / 1.071 / 1.079
     -
     - 0.014
     -
     - 34
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.314 / 2.458 / 2.488
     -
     - 0.175
     -
     - 96
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.524 / 1.621 / 1.644
     -
     - 0.120
     -
     - 76 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.078 / 1.148 / 1.164
     -
     - 0.086
     -
     - 67
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 16, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.255
     - 0.223
     - 0.539
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.255
     - 0.224
     - 0.539
     - 65
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.206
     - 0.272
     - 0.588
     - 44
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.279
     - 0.200
     - 0.516
     - 76
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.236
     - 0.242
     - 0.558
     - 71
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.104
     - 0.375
     - 0.690
     - 63
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.143
     - 0.336
     - 0.651
     - 65
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.303
     - 0.176
     - 0.491
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.306
     - 0.173
     - 0.488
     - 70
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.266
     - 0.213
     - 0.528
     - 80

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,133 flops and 20 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 16)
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
     - 2.311 / 2.468 / 2.794
     - 2.104 / 2.306
     - 0.690
     - 0.233
     - 114
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (skew)
   * - ``core_clk``
     - typical
     - 1.524 / 1.644 / 1.923
     - 1.408 / 1.575
     - 0.515
     - 0.156
     - 94 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.069 / 1.164 / 1.409
     - 1.010 / 1.153
     - 0.399
     - 0.101
     - 87
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.030 / 2.058 / 2.125
     -
     - 0.096
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.303 / 1.323 / 1.358
     -
     - 0.055
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.878 / 0.895 / 0.923
     -
     - 0.045
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.208 / 1.215 / 1.238
     -
     - 0.030
     -
     - 72
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.783 / 0.788 / 0.802
     -
     - 0.019
     -
     - 48 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.523 / 0.529 / 0.537
     -
     - 0.014
     -
     - 34
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.314 / 2.458 / 2.488
     -
     - 0.175
     -
     - 96
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.524 / 1.621 / 1.644
     -
     - 0.120
     -
     - 76 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.078 / 1.148 / 1.164
     -
     - 0.086
     -
     - 67
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 16, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.255
     - 0.213
     - 0.539
     - 92
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.255
     - 0.213
     - 0.539
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.255
     - 0.213
     - 0.539
     - 65
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.255
     - 0.214
     - 0.539
     - 65
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.206
     - 0.262
     - 0.588
     - 44
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.206
     - 0.262
     - 0.588
     - 44
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.279
     - 0.190
     - 0.516
     - 76
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.278
     - 0.190
     - 0.516
     - 76
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.236
     - 0.232
     - 0.558
     - 71
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.236
     - 0.232
     - 0.558
     - 71
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.104
     - 0.365
     - 0.690
     - 63
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.104
     - 0.365
     - 0.690
     - 63
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.143
     - 0.326
     - 0.651
     - 65
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.143
     - 0.326
     - 0.651
     - 65
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.303
     - 0.165
     - 0.491
     - 71
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.303
     - 0.165
     - 0.491
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.306
     - 0.162
     - 0.488
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.306
     - 0.162
     - 0.488
     - 70
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.266
     - 0.202
     - 0.528
     - 80
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.266
     - 0.202
     - 0.528
     - 80
