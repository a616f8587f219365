.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 43, measured on
``6_final.odb`` (commit 9a022fd) with parasitics from ``6_final.spef``.
``make clocks`` writes this file again from the next final database.

Every mode is timed at the slow, typical and fast corners, in one OpenROAD run
each, with propagated clocks and without the constraints' OCV derates.
Insertion runs from the clock edge at the pad to the clock pin of every flop
and SRAM macro, and skew is the spread over the flops and SRAM clock pins of
one clock together. The SRAM pins are ahead by the register mean less their
own mean, and the slew is the worst rise or fall transition at a clock pin.
Spare flops, whose clock pin and scan enable are tied, are on no clock and are
left out (157 in this database).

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
they take 2.83% of the standard-cell area, against a limit of 10%. The spare
cells (every input tied, no output used) are left out of that area, since that
gives the stricter figure, and with them the share is 2.74%.

.. list-table:: Hold-buffer share (run 43)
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
   * - Spare cells, left out of the area
     - 1,689
     - 24,337
   * - All standard cells
     -
     - 765,742

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,141 flops and 10 SRAM clock pins, ``pix_clk`` 689 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 43)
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
     - 2.450 / 2.640 / 2.745
     - 2.365 / 2.430
     - 0.380
     - 0.251
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.607 / 1.727 / 1.798
     - 1.531 / 1.619
     - 0.267
     - 0.164
     - 89 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.122 / 1.202 / 1.267
     - 1.061 / 1.158
     - 0.206
     - 0.106
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.241 / 2.328 / 2.401
     -
     - 0.160
     -
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.431 / 1.493 / 1.543
     -
     - 0.112
     -
     - 52 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.973 / 1.008 / 1.040
     -
     - 0.067
     -
     - 39
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.295 / 1.311 / 1.329
     -
     - 0.034
     -
     - 83
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.838 / 0.858 / 0.868
     -
     - 0.030
     -
     - 60 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.571 / 0.591 / 0.603
     -
     - 0.032
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.688 / 2.690 / 2.691
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.760 / 1.761 / 1.762
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.237 / 1.238 / 1.239
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 43, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.405
     - 0.234
     - 0.340
     - 98
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.392
     - 0.247
     - 0.353
     - 71
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.376
     - 0.264
     - 0.369
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.275
     - 0.380
     - 83
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.274
     - 0.380
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.430
     - 0.210
     - 0.316
     - 77
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.381
     - 0.259
     - 0.365
     - 68
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.418
     - 0.222
     - 0.327
     - 72
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.380
     - 0.260
     - 0.366
     - 73
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.377
     - 0.262
     - 0.368
     - 76

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,903 flops and 10 SRAM clock pins, ``pix_clk`` 689 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 43)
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
     - 2.450 / 2.652 / 2.801
     - 2.365 / 2.430
     - 0.435
     - 0.263
     - 121
     - 3.5 / 0.6 / - / -
     - pass
   * - ``core_clk``
     - typical
     - 1.607 / 1.731 / 1.811
     - 1.531 / 1.619
     - 0.281
     - 0.167
     - 89 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.122 / 1.200 / 1.267
     - 1.061 / 1.158
     - 0.206
     - 0.104
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.640 / 2.728 / 2.801
     -
     - 0.160
     -
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.691 / 1.753 / 1.811
     -
     - 0.121
     -
     - 52 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.156 / 1.191 / 1.223
     -
     - 0.067
     -
     - 39
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 2.602 / 2.618 / 2.636
     -
     - 0.034
     -
     - 83
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 1.688 / 1.707 / 1.718
     -
     - 0.030
     -
     - 60 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.172 / 1.192 / 1.204
     -
     - 0.032
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.688 / 2.690 / 2.691
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.760 / 1.761 / 1.762
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.237 / 1.238 / 1.239
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 43, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.405
     - 0.246
     - 0.395
     - 98
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.392
     - 0.260
     - 0.408
     - 71
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.376
     - 0.276
     - 0.424
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.287
     - 0.435
     - 83
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.286
     - 0.435
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.430
     - 0.222
     - 0.371
     - 77
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.381
     - 0.271
     - 0.420
     - 68
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.418
     - 0.234
     - 0.382
     - 72
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.380
     - 0.272
     - 0.421
     - 73
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.377
     - 0.274
     - 0.423
     - 76

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,141 flops and 20 SRAM clock pins, ``pix_clk`` 689 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 43)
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
     - 2.450 / 2.640 / 2.745
     - 2.365 / 2.430
     - 0.381
     - 0.251
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.607 / 1.727 / 1.798
     - 1.531 / 1.619
     - 0.267
     - 0.164
     - 89 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.122 / 1.202 / 1.267
     - 1.061 / 1.158
     - 0.206
     - 0.106
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.241 / 2.328 / 2.401
     -
     - 0.160
     -
     - 74
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.431 / 1.493 / 1.543
     -
     - 0.112
     -
     - 52 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.973 / 1.008 / 1.040
     -
     - 0.067
     -
     - 39
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.295 / 1.311 / 1.329
     -
     - 0.034
     -
     - 83
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.838 / 0.858 / 0.868
     -
     - 0.030
     -
     - 60 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.571 / 0.591 / 0.603
     -
     - 0.032
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 2.688 / 2.690 / 2.691
     -
     - 0.003
     -
     - 38
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.760 / 1.761 / 1.762
     -
     - 0.002
     -
     - 26 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.237 / 1.238 / 1.239
     -
     - 0.002
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 43, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.405
     - 0.234
     - 0.340
     - 98
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.405
     - 0.234
     - 0.340
     - 98
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.392
     - 0.247
     - 0.353
     - 71
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.392
     - 0.247
     - 0.353
     - 71
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.376
     - 0.264
     - 0.369
     - 69
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.376
     - 0.264
     - 0.369
     - 69
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.275
     - 0.380
     - 83
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.365
     - 0.275
     - 0.381
     - 83
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.365
     - 0.274
     - 0.380
     - 77
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.365
     - 0.274
     - 0.380
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.430
     - 0.210
     - 0.316
     - 77
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.430
     - 0.210
     - 0.316
     - 77
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.381
     - 0.259
     - 0.365
     - 68
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.381
     - 0.259
     - 0.365
     - 68
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.418
     - 0.222
     - 0.327
     - 72
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.418
     - 0.222
     - 0.327
     - 72
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.380
     - 0.260
     - 0.366
     - 73
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.380
     - 0.260
     - 0.366
     - 73
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.377
     - 0.262
     - 0.368
     - 76
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.377
     - 0.262
     - 0.368
     - 76
