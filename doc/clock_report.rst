.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 35, measured on
``6_final.odb`` (commit 77d53b5) with parasitics from ``6_final.spef``.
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
to give the 8.5 ns read its time. The report judges that aim at the slow
corner in ``func`` and ``mbist`` only, as the distance shrinks with the delays
at the faster corners and the 40 ns shift period does not need it.

Every figure is within its limit, in every mode and at every corner.

Hold buffers
------------

The flow's hold repair adds cells named ``hold<N>``. The planned delay cells
of the SRAM wrappers serve hold as well, so the share counts both. Together
they take 2.87% of the standard-cell area, against a limit of 10%.

.. list-table:: Hold-buffer share (run 35)
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um²)
   * - Hold repair
     - 941
     - 15,366
   * - Planned delay cells
     - 360
     - 5,879
   * - All standard cells
     -
     - 740,047

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,133 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 35)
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
     - 2.454 / 2.636 / 2.884
     - 2.353 / 2.423
     - 0.530
     - 0.247
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.608 / 1.726 / 1.918
     - 1.532 / 1.624
     - 0.386
     - 0.161
     - 96 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.122 / 1.202 / 1.357
     - 1.065 / 1.164
     - 0.292
     - 0.104
     - 89
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.250 / 2.352 / 2.404
     -
     - 0.155
     -
     - 83
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.437 / 1.509 / 1.550
     -
     - 0.113
     -
     - 63 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.977 / 1.019 / 1.049
     -
     - 0.072
     -
     - 52
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.297 / 1.312 / 1.334
     -
     - 0.037
     -
     - 86
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.840 / 0.859 / 0.869
     -
     - 0.029
     -
     - 63 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.573 / 0.592 / 0.603
     -
     - 0.031
     -
     - 50
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.697 / 2.698 / 2.700
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.767 / 1.769 / 1.770
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.244 / 1.246 / 1.247
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 35, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.393
     - 0.243
     - 0.490
     - 97
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.384
     - 0.252
     - 0.499
     - 72
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.353
     - 0.283
     - 0.530
     - 70
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.362
     - 0.274
     - 0.522
     - 86
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.271
     - 0.519
     - 72
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.213
     - 0.460
     - 78
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.404
     - 0.232
     - 0.480
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.213
     - 0.460
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.387
     - 0.250
     - 0.497
     - 74
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.392
     - 0.244
     - 0.492
     - 92

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,894 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 35)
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
     - 2.454 / 2.650 / 2.884
     - 2.353 / 2.423
     - 0.530
     - 0.262
     - 121
     - 3.5 / 0.6 / - / -
     - pass
   * - ``core_clk``
     - typical
     - 1.608 / 1.731 / 1.918
     - 1.532 / 1.624
     - 0.386
     - 0.166
     - 96 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.122 / 1.201 / 1.357
     - 1.065 / 1.164
     - 0.292
     - 0.103
     - 89
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.635 / 2.738 / 2.794
     -
     - 0.159
     -
     - 83
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.687 / 1.760 / 1.810
     -
     - 0.123
     -
     - 63 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.154 / 1.195 / 1.226
     -
     - 0.072
     -
     - 52
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 2.614 / 2.629 / 2.651
     -
     - 0.037
     -
     - 86
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 1.699 / 1.718 / 1.728
     -
     - 0.029
     -
     - 63 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.183 / 1.202 / 1.213
     -
     - 0.031
     -
     - 50
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.697 / 2.698 / 2.700
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.767 / 1.769 / 1.770
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.244 / 1.246 / 1.247
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 35, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.393
     - 0.257
     - 0.490
     - 97
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.384
     - 0.266
     - 0.499
     - 72
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.353
     - 0.297
     - 0.530
     - 70
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.362
     - 0.288
     - 0.522
     - 86
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.285
     - 0.519
     - 72
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.227
     - 0.460
     - 78
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.404
     - 0.246
     - 0.480
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.227
     - 0.460
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.387
     - 0.264
     - 0.497
     - 74
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.392
     - 0.259
     - 0.492
     - 92

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,133 flops and 20 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 35)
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
     - 2.454 / 2.636 / 2.884
     - 2.353 / 2.423
     - 0.531
     - 0.247
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.608 / 1.726 / 1.918
     - 1.532 / 1.624
     - 0.386
     - 0.161
     - 96 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.122 / 1.202 / 1.357
     - 1.065 / 1.164
     - 0.292
     - 0.104
     - 89
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.250 / 2.352 / 2.404
     -
     - 0.155
     -
     - 83
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.437 / 1.509 / 1.550
     -
     - 0.113
     -
     - 63 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.977 / 1.019 / 1.049
     -
     - 0.072
     -
     - 52
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.297 / 1.312 / 1.334
     -
     - 0.037
     -
     - 86
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.840 / 0.859 / 0.869
     -
     - 0.029
     -
     - 63 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.573 / 0.592 / 0.603
     -
     - 0.031
     -
     - 50
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.697 / 2.698 / 2.700
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.767 / 1.769 / 1.770
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.244 / 1.246 / 1.247
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 35, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.393
     - 0.243
     - 0.490
     - 97
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.393
     - 0.243
     - 0.490
     - 97
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.384
     - 0.252
     - 0.499
     - 72
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.384
     - 0.252
     - 0.499
     - 72
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.353
     - 0.283
     - 0.530
     - 70
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.353
     - 0.283
     - 0.531
     - 70
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.362
     - 0.274
     - 0.522
     - 86
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.362
     - 0.274
     - 0.522
     - 86
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.271
     - 0.519
     - 72
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.365
     - 0.271
     - 0.519
     - 72
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.213
     - 0.460
     - 78
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.423
     - 0.213
     - 0.460
     - 78
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.404
     - 0.232
     - 0.480
     - 67
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.404
     - 0.232
     - 0.480
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.423
     - 0.213
     - 0.460
     - 70
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.423
     - 0.213
     - 0.460
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.387
     - 0.250
     - 0.497
     - 74
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.386
     - 0.250
     - 0.497
     - 74
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.392
     - 0.244
     - 0.492
     - 92
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.392
     - 0.244
     - 0.492
     - 92
