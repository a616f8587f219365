.. Written by scripts/clock_doc.py from the CSV of scripts/clock_report.tcl
.. (make clocks). Do not edit by hand.

Mandrel-MFD clock report
========================

Mandrel-MFD has three pad clocks and the forwarded ``evt_clk``. The flow
builds a tree for each pad clock, and the ten SRAM macros hang on
``core_clk``. The figures below are those of run 15, measured on
``6_final.odb`` (commit ed9de67) with parasitics from ``6_final.spef``.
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

* Clock-pin slew of ``core_clk`` at the typical corner in ``func``, ``shift``
  and ``mbist``, 324 ps against 150 ps. In ``func`` 13 of 4,904 clock pins are
  over, and the worst is
  ``u_core.u_line_writer.write_data[33]$_DFF_PN0_/CLK``.

Hold buffers
------------

The flow's hold repair adds cells named ``hold<N>``. The planned delay cells
of the SRAM wrappers serve hold as well, so the share counts both. Together
they take 2.39% of the standard-cell area, against a limit of 10%.

.. list-table:: Hold-buffer share (run 15)
   :header-rows: 1
   :widths: 50 25 25

   * - Cells
     - Count
     - Area (um²)
   * - Hold repair
     - 694
     - 11,333
   * - Planned delay cells
     - 360
     - 5,879
   * - All standard cells
     -
     - 720,587

Functional mode (``func``)
--------------------------

``core_clk`` reaches 4,133 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. The ``evt_clk`` rows hold the ten flops that launch
``evt_clk`` and its data at the south pads, timed from ``core_clk``.

.. list-table:: Clock tree in ``func`` (run 15)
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
     - 2.915 / 3.160 / 3.410
     - 2.838 / 2.976
     - 0.572
     - 0.245
     - 356
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.922 / 2.091 / 2.300
     - 1.855 / 1.946
     - 0.445
     - 0.185
     - 324 (13 over)
     - 3.5 / 0.6 / - / 150
     - FAIL (clock-pin slew)
   * - ``core_clk``
     - fast
     - 1.351 / 1.480 / 1.675
     - 1.306 / 1.364
     - 0.369
     - 0.141
     - 306
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.020 / 2.064 / 2.130
     -
     - 0.111
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.289 / 1.325 / 1.372
     -
     - 0.083
     -
     - 33 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.873 / 0.894 / 0.931
     -
     - 0.059
     -
     - 25
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.228 / 1.240 / 1.274
     -
     - 0.046
     -
     - 84
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.801 / 0.813 / 0.837
     -
     - 0.037
     -
     - 58 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.551 / 0.563 / 0.583
     -
     - 0.032
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.266 / 3.311 / 3.331
     -
     - 0.065
     -
     - 40
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 2.129 / 2.166 / 2.183
     -
     - 0.054
     -
     - 28 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.494 / 1.528 / 1.542
     -
     - 0.048
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``func`` at the slow corner (run 15, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.942
     - 0.218
     - 0.468
     - 95
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.838
     - 0.323
     - 0.572
     - 67
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.917
     - 0.243
     - 0.493
     - 41
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.916
     - 0.244
     - 0.494
     - 79
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.936
     - 0.225
     - 0.474
     - 70
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.976
     - 0.184
     - 0.434
     - 71
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.918
     - 0.242
     - 0.492
     - 74
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.907
     - 0.253
     - 0.503
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.906
     - 0.255
     - 0.504
     - 71
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.899
     - 0.261
     - 0.511
     - 83

Scan shift (``shift``)
----------------------

``core_clk`` reaches 4,894 flops and 10 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. In ``shift`` every flop runs on ``core_clk``. The
``core_clk`` row holds all of them, and the ``pix_clk``, ``ring_clk`` and
``evt_clk`` rows show those groups on the core tree.

.. list-table:: Clock tree in ``shift`` (run 15)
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
     - 2.915 / 3.161 / 3.410
     - 2.838 / 2.976
     - 0.572
     - 0.245
     - 356
     - 3.5 / 0.6 / - / -
     - pass
   * - ``core_clk``
     - typical
     - 1.922 / 2.093 / 2.300
     - 1.855 / 1.946
     - 0.445
     - 0.187
     - 324 (13 over)
     - 3.5 / 0.6 / - / 150
     - FAIL (clock-pin slew)
   * - ``core_clk``
     - fast
     - 1.351 / 1.482 / 1.675
     - 1.306 / 1.364
     - 0.369
     - 0.143
     - 306
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 3.134 / 3.179 / 3.244
     -
     - 0.111
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 2.077 / 2.113 / 2.160
     -
     - 0.083
     -
     - 33 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 1.477 / 1.497 / 1.533
     -
     - 0.056
     -
     - 25
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 2.989 / 3.001 / 3.035
     -
     - 0.046
     -
     - 84
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 1.989 / 2.001 / 2.025
     -
     - 0.037
     -
     - 58 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 1.425 / 1.437 / 1.457
     -
     - 0.032
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.266 / 3.311 / 3.331
     -
     - 0.065
     -
     - 40
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 2.129 / 2.166 / 2.183
     -
     - 0.054
     -
     - 28 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.494 / 1.528 / 1.542
     -
     - 0.048
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``shift`` at the slow corner (run 15, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.942
     - 0.218
     - 0.468
     - 95
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.838
     - 0.323
     - 0.572
     - 67
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.917
     - 0.243
     - 0.493
     - 41
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.916
     - 0.244
     - 0.494
     - 79
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.936
     - 0.225
     - 0.474
     - 70
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.976
     - 0.184
     - 0.434
     - 71
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.918
     - 0.243
     - 0.492
     - 74
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.907
     - 0.253
     - 0.503
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.906
     - 0.255
     - 0.504
     - 71
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.899
     - 0.261
     - 0.511
     - 83

Memory BIST (``mbist``)
-----------------------

``core_clk`` reaches 4,133 flops and 20 SRAM clock pins, ``pix_clk`` 688 flops
and ``ring_clk`` 73. ``mbist`` is ``func`` with the BIST enable held at 1, and
the ten ``A_BIST_CLK`` pins join ``A_CLK`` on ``core_clk``.

.. list-table:: Clock tree in ``mbist`` (run 15)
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
     - 2.915 / 3.160 / 3.410
     - 2.838 / 2.976
     - 0.572
     - 0.245
     - 356
     - 3.5 / 0.6 / 0.2 to 0.3 / -
     - pass
   * - ``core_clk``
     - typical
     - 1.922 / 2.091 / 2.300
     - 1.855 / 1.946
     - 0.445
     - 0.185
     - 324 (13 over)
     - 3.5 / 0.6 / - / 150
     - FAIL (clock-pin slew)
   * - ``core_clk``
     - fast
     - 1.351 / 1.480 / 1.675
     - 1.306 / 1.364
     - 0.369
     - 0.142
     - 306
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - slow
     - 2.020 / 2.064 / 2.130
     -
     - 0.111
     -
     - 48
     - 3.5 / 0.6 / - / -
     - pass
   * - ``pix_clk``
     - typical
     - 1.289 / 1.325 / 1.372
     -
     - 0.083
     -
     - 33 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``pix_clk``
     - fast
     - 0.873 / 0.894 / 0.931
     -
     - 0.059
     -
     - 25
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - slow
     - 1.228 / 1.240 / 1.274
     -
     - 0.046
     -
     - 84
     - 3.5 / 0.6 / - / -
     - pass
   * - ``ring_clk``
     - typical
     - 0.801 / 0.813 / 0.837
     -
     - 0.037
     -
     - 58 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``ring_clk``
     - fast
     - 0.551 / 0.563 / 0.583
     -
     - 0.032
     -
     - 46
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - slow
     - 3.266 / 3.311 / 3.331
     -
     - 0.065
     -
     - 40
     - 3.5 / 0.6 / - / -
     - pass
   * - ``evt_clk``
     - typical
     - 2.129 / 2.166 / 2.183
     -
     - 0.054
     -
     - 28 (0 over)
     - 3.5 / 0.6 / - / 150
     - pass
   * - ``evt_clk``
     - fast
     - 1.494 / 1.528 / 1.542
     -
     - 0.048
     -
     - 20
     - 3.5 / 0.6 / - / -
     - pass

.. list-table:: SRAM clock pins in ``mbist`` at the slow corner (run 15, limits 3.5 ns insertion and 0.6 ns skew)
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
     - 2.942
     - 0.218
     - 0.468
     - 95
   * - ``u_core.u_event_fifo.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.942
     - 0.218
     - 0.468
     - 95
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_CLK``
     - 2.838
     - 0.323
     - 0.572
     - 67
   * - ``u_core.u_line_buffer_0.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.838
     - 0.323
     - 0.572
     - 67
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_CLK``
     - 2.917
     - 0.243
     - 0.493
     - 41
   * - ``u_core.u_line_buffer_1.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.918
     - 0.243
     - 0.492
     - 41
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_CLK``
     - 2.916
     - 0.244
     - 0.494
     - 79
   * - ``u_core.u_line_buffer_2.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.916
     - 0.244
     - 0.494
     - 79
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_CLK``
     - 2.936
     - 0.225
     - 0.474
     - 70
   * - ``u_core.u_line_buffer_3.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.936
     - 0.225
     - 0.474
     - 70
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_CLK``
     - 2.976
     - 0.184
     - 0.434
     - 71
   * - ``u_core.u_line_buffer_4.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.976
     - 0.184
     - 0.434
     - 71
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_CLK``
     - 2.918
     - 0.242
     - 0.492
     - 74
   * - ``u_core.u_line_buffer_5.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.918
     - 0.242
     - 0.492
     - 74
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_CLK``
     - 2.907
     - 0.253
     - 0.503
     - 70
   * - ``u_core.u_line_buffer_6.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.907
     - 0.253
     - 0.503
     - 70
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_CLK``
     - 2.906
     - 0.255
     - 0.504
     - 71
   * - ``u_core.u_line_buffer_7.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.906
     - 0.255
     - 0.504
     - 71
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_CLK``
     - 2.899
     - 0.261
     - 0.511
     - 83
   * - ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
     - ``A_BIST_CLK``
     - 2.899
     - 0.261
     - 0.511
     - 83
