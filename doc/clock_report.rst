.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 19, measured on
``6_final.odb`` (commit cabbac0-dirty) with parasitics from ``6_final.spef``.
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
  ``mbist``, 3.521 ns against 3.5 ns.
* Skew of ``core_clk`` at the slow corner in ``func``, ``shift`` and
  ``mbist``, 0.723 ns against 0.6 ns.
* SRAM pins ahead of ``core_clk`` at the slow corner in ``func`` and
  ``mbist``, 0.189 ns against 0.2 to 0.3 ns.

Hold buffers
------------

The flow's hold repair adds cells named ``hold<N>``. The planned delay cells
of the SRAM wrappers serve hold as well, so the share counts both. Together
they take 4.73% of the standard-cell area, against a limit of 10%.

.. list-table:: Hold-buffer share (run 19)
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um²)
   * - Hold repair
     - 2,204
     - 35,952
   * - Planned delay cells
     - 0
     - 0
   * - All standard cells
     -
     - 759,733

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,133 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 19)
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
     - 2.805 / 3.063 / 3.521
     - 2.798 / 3.074
     - 0.723
     - 0.189
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (insertion, skew, SRAM pins ahead)
   * - ``core_clk``
     - typical
     - 1.859 / 2.036 / 2.362
     - 1.821 / 2.070
     - 0.540
     - 0.139
     - 83 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.294 / 1.448 / 1.720
     - 1.278 / 1.502
     - 0.442
     - 0.099
     - 61
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.016 / 2.085 / 2.178
     -
     - 0.162
     -
     - 68
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.285 / 1.337 / 1.406
     -
     - 0.121
     -
     - 49 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.873 / 0.903 / 0.938
     -
     - 0.064
     -
     - 37
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.194 / 1.202 / 1.231
     -
     - 0.037
     -
     - 79
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.782 / 0.789 / 0.810
     -
     - 0.029
     -
     - 49 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.537 / 0.545 / 0.563
     -
     - 0.026
     -
     - 35
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.006 / 3.080 / 3.126
     -
     - 0.120
     -
     - 43
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.953 / 2.024 / 2.063
     -
     - 0.109
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.364 / 1.433 / 1.467
     -
     - 0.103
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 19, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.798
     - 0.265
     - 0.723
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.866
     - 0.197
     - 0.655
     - 64
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.812
     - 0.251
     - 0.709
     - 73
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 3.074
     - -0.012
     - 0.447
     - 73
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 3.069
     - -0.006
     - 0.452
     - 72
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.847
     - 0.216
     - 0.674
     - 68
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.805
     - 0.258
     - 0.716
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.840
     - 0.222
     - 0.681
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.800
     - 0.263
     - 0.721
     - 68
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.825
     - 0.238
     - 0.696
     - 82

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,894 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 19)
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
     - 2.805 / 3.062 / 3.521
     - 2.798 / 3.074
     - 0.723
     - 0.188
     - 121
     - 3.5 / 0.6 / - / -
     - FAIL (insertion, skew)
   * - ``core_clk``
     - typical
     - 1.859 / 2.026 / 2.362
     - 1.821 / 2.070
     - 0.540
     - 0.129
     - 83 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.294 / 1.432 / 1.720
     - 1.278 / 1.502
     - 0.442
     - 0.083
     - 61
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.979 / 3.048 / 3.168
     -
     - 0.190
     -
     - 68
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.902 / 1.955 / 2.050
     -
     - 0.148
     -
     - 49 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.305 / 1.334 / 1.374
     -
     - 0.069
     -
     - 37
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 3.125 / 3.132 / 3.162
     -
     - 0.037
     -
     - 79
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 2.068 / 2.075 / 2.096
     -
     - 0.029
     -
     - 49 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.474 / 1.482 / 1.500
     -
     - 0.026
     -
     - 35
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.006 / 3.080 / 3.126
     -
     - 0.120
     -
     - 43
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.953 / 2.024 / 2.063
     -
     - 0.109
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.364 / 1.433 / 1.467
     -
     - 0.103
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 19, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.798
     - 0.264
     - 0.723
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.866
     - 0.196
     - 0.655
     - 64
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.812
     - 0.250
     - 0.709
     - 73
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 3.074
     - -0.013
     - 0.447
     - 73
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 3.069
     - -0.007
     - 0.452
     - 72
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.847
     - 0.215
     - 0.674
     - 68
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.805
     - 0.257
     - 0.716
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.840
     - 0.221
     - 0.681
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.800
     - 0.262
     - 0.721
     - 68
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.825
     - 0.237
     - 0.696
     - 82

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,133 flops and 20 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 19)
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
     - 2.805 / 3.063 / 3.521
     - 2.798 / 3.074
     - 0.723
     - 0.189
     - 121
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - FAIL (insertion, skew, SRAM pins ahead)
   * - ``core_clk``
     - typical
     - 1.859 / 2.036 / 2.362
     - 1.821 / 2.070
     - 0.540
     - 0.139
     - 83 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``core_clk``
     - fast
     - 1.294 / 1.448 / 1.720
     - 1.278 / 1.502
     - 0.442
     - 0.099
     - 61
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.016 / 2.085 / 2.178
     -
     - 0.162
     -
     - 68
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.285 / 1.337 / 1.406
     -
     - 0.121
     -
     - 49 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.873 / 0.903 / 0.938
     -
     - 0.064
     -
     - 37
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.194 / 1.202 / 1.231
     -
     - 0.037
     -
     - 79
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.782 / 0.789 / 0.810
     -
     - 0.029
     -
     - 49 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.537 / 0.545 / 0.563
     -
     - 0.026
     -
     - 35
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.006 / 3.080 / 3.126
     -
     - 0.120
     -
     - 43
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 1.953 / 2.024 / 2.063
     -
     - 0.109
     -
     - 31 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.364 / 1.433 / 1.467
     -
     - 0.103
     -
     - 23
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 19, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.798
     - 0.265
     - 0.723
     - 92
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.798
     - 0.265
     - 0.723
     - 92
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.866
     - 0.197
     - 0.655
     - 64
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.866
     - 0.197
     - 0.655
     - 64
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.812
     - 0.251
     - 0.709
     - 73
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.812
     - 0.251
     - 0.709
     - 73
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 3.074
     - -0.012
     - 0.447
     - 73
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 3.074
     - -0.011
     - 0.447
     - 73
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 3.069
     - -0.006
     - 0.452
     - 72
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 3.069
     - -0.006
     - 0.452
     - 72
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.847
     - 0.216
     - 0.674
     - 68
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.847
     - 0.216
     - 0.674
     - 68
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.805
     - 0.258
     - 0.716
     - 67
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.805
     - 0.258
     - 0.716
     - 67
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.840
     - 0.222
     - 0.681
     - 71
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.841
     - 0.222
     - 0.680
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.800
     - 0.263
     - 0.721
     - 68
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.800
     - 0.263
     - 0.721
     - 68
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.825
     - 0.238
     - 0.696
     - 82
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.825
     - 0.238
     - 0.696
     - 82
