Run 14: a second ECO round without balancing
============================================

Run 13's first ECO round passed the clock report but left setup at -0.380 ns
(8 endpoints) and hold at -0.056 ns (11 endpoints), both extracted. A second
round from that database repaired without balancing the clocks (8 threads).
It added 89 cells, routed 199 nets again, needed three antenna rounds (9, 1
and 0 nets) and ended with::

    setup  slow  core_clk registers           WNS   -1.516 ns  TNS    -11.072 ns     20 failing
    hold   fast  core_clk registers           WNS    0.017 ns  TNS      0.000 ns      0 failing

Hold was repaired, but setup lost 1.1 ns on the path that run 12 also
missed, from ``pipe_req`` to the line-buffer write enables. The repair put a
``sg13g2_buf_1`` (``fanout8892``) on that net, which after routing drives
335 fF with 2.1 ns of slew::

    fanout2511/X (sg13g2_buf_8)       0.007 pF  0.065   6.783
    fanout8892/X (sg13g2_buf_1)       0.335 pF  2.106   8.312
    _48108_/Y (sg13g2_nand2_2)        0.239 pF  1.229  10.505
    u_core.u_line_writer.wen_reg[1]$_DFF_PN0_/D                 12.737
    slack (VIOLATED)                                            -1.516

The ECO reads extracted parasitics for the nets that exist, but a net that
the repair itself makes has no wires yet, so the repair judges it too
optimistic. Until the ECO estimates those nets, it stops after its first
round, and the run was stopped before its GDS. The flow's ECO stage is one
round with the clock balancing (run 15).
