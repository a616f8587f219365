.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 38, measured on
``6_final.odb`` (commit 3997c78) with parasitics from ``6_final.spef``.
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
they take 2.83% of the standard-cell area, against a limit of 10%.

.. list-table:: Hold-buffer share (run 38)
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um²)
   * - Hold repair
     - 924
     - 15,089
   * - Planned delay cells
     - 360
     - 5,879
   * - All standard cells
     -
     - 740,928

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,141 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 38)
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
     - 2.444 / 2.634 / 2.740
     - 2.360 / 2.426
     - 0.380
     - 0.251
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.602 / 1.723 / 1.793
     - 1.528 / 1.615
     - 0.265
     - 0.164
     - 89 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.119 / 1.199 / 1.264
     - 1.058 / 1.155
     - 0.206
     - 0.106
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.239 / 2.326 / 2.399
     -
     - 0.160
     -
     - 62
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.430 / 1.493 / 1.541
     -
     - 0.111
     -
     - 44 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.972 / 1.007 / 1.039
     -
     - 0.067
     -
     - 33
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.295 / 1.312 / 1.330
     -
     - 0.036
     -
     - 85
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.838 / 0.859 / 0.869
     -
     - 0.031
     -
     - 62 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.571 / 0.592 / 0.604
     -
     - 0.033
     -
     - 49
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.683 / 2.685 / 2.686
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.756 / 1.758 / 1.759
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.235 / 1.236 / 1.237
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 38, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.399
     - 0.235
     - 0.341
     - 98
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.385
     - 0.249
     - 0.355
     - 71
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.370
     - 0.263
     - 0.370
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.361
     - 0.273
     - 0.380
     - 83
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.360
     - 0.274
     - 0.380
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.426
     - 0.208
     - 0.314
     - 77
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.374
     - 0.260
     - 0.367
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.413
     - 0.221
     - 0.327
     - 72
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.374
     - 0.260
     - 0.367
     - 73
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.371
     - 0.263
     - 0.369
     - 76

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,902 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 38)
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
     - 2.444 / 2.646 / 2.797
     - 2.360 / 2.426
     - 0.437
     - 0.263
     - 121
     - 3.5 / 0.6 / - / -
     - pass
   * - ``core_clk``
     - typical
     - 1.602 / 1.727 / 1.809
     - 1.528 / 1.615
     - 0.282
     - 0.167
     - 89 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.119 / 1.197 / 1.264
     - 1.058 / 1.155
     - 0.206
     - 0.104
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.637 / 2.724 / 2.797
     -
     - 0.160
     -
     - 62
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.688 / 1.751 / 1.809
     -
     - 0.121
     -
     - 44 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.154 / 1.189 / 1.221
     -
     - 0.067
     -
     - 33
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 2.596 / 2.614 / 2.632
     -
     - 0.036
     -
     - 85
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 1.684 / 1.704 / 1.715
     -
     - 0.031
     -
     - 62 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.169 / 1.190 / 1.202
     -
     - 0.033
     -
     - 49
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.683 / 2.685 / 2.686
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.756 / 1.758 / 1.759
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.235 / 1.236 / 1.237
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 38, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.399
     - 0.247
     - 0.398
     - 98
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.385
     - 0.261
     - 0.412
     - 71
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.370
     - 0.276
     - 0.426
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.361
     - 0.286
     - 0.436
     - 83
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.360
     - 0.286
     - 0.437
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.426
     - 0.220
     - 0.371
     - 77
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.374
     - 0.272
     - 0.423
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.413
     - 0.233
     - 0.383
     - 72
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.374
     - 0.272
     - 0.423
     - 73
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.371
     - 0.275
     - 0.426
     - 76

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,141 flops and 20 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 38)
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
     - 2.444 / 2.634 / 2.740
     - 2.360 / 2.426
     - 0.380
     - 0.251
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.602 / 1.723 / 1.793
     - 1.528 / 1.615
     - 0.265
     - 0.164
     - 89 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.119 / 1.199 / 1.264
     - 1.058 / 1.155
     - 0.206
     - 0.106
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.239 / 2.326 / 2.399
     -
     - 0.160
     -
     - 62
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.430 / 1.493 / 1.541
     -
     - 0.111
     -
     - 44 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.972 / 1.007 / 1.039
     -
     - 0.067
     -
     - 33
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.295 / 1.312 / 1.330
     -
     - 0.036
     -
     - 85
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.838 / 0.859 / 0.869
     -
     - 0.031
     -
     - 62 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.571 / 0.592 / 0.604
     -
     - 0.033
     -
     - 49
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.683 / 2.685 / 2.686
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.756 / 1.758 / 1.759
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.235 / 1.236 / 1.237
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 38, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.399
     - 0.235
     - 0.341
     - 98
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.399
     - 0.235
     - 0.341
     - 98
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.385
     - 0.249
     - 0.355
     - 71
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.385
     - 0.249
     - 0.355
     - 71
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.370
     - 0.263
     - 0.370
     - 69
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.370
     - 0.264
     - 0.370
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.361
     - 0.273
     - 0.380
     - 83
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.360
     - 0.273
     - 0.380
     - 82
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.360
     - 0.274
     - 0.380
     - 77
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.360
     - 0.274
     - 0.380
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.426
     - 0.208
     - 0.314
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.426
     - 0.208
     - 0.314
     - 77
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.374
     - 0.260
     - 0.367
     - 67
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.374
     - 0.260
     - 0.367
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.413
     - 0.221
     - 0.327
     - 72
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.413
     - 0.221
     - 0.327
     - 72
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.374
     - 0.260
     - 0.367
     - 73
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.374
     - 0.260
     - 0.367
     - 73
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.371
     - 0.263
     - 0.369
     - 76
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.371
     - 0.263
     - 0.369
     - 76
