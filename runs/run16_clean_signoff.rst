Run 16: whole chip from a clean checkout, make signoff as one command
=====================================================================

``make signoff`` ran as one command in a fresh clone of commit ff1db21 with
an empty ``build/``, on 8 threads, with the locked limits beside it, so
``lock`` compared them. It synthesised the RTL with the ring bridge fix of
review case T5, built the chip to the GDS with seal ring and fill, ran
``signoff run --record`` in every mode and corner, and then the own checks
and their planted faults. The flow took 1 h 36 min from synthesis to the
GDS.

.. image:: images/route_16.png
   :width: 400

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 24 checks passed (lock against the
locked limits, design, size, structure, placement, antenna, equiv, bench 17
of 17, grid, crossings, corners, clocks 27 of 27, constrained, exceptions,
sdc, macros, power 33.2 mW, gatesim 24 of 24, coverage 99.25% and 98.75%,
IR drop 0.240%, mutants 27 of 30 and 18 of 20, rtl, DRC with seal ring and
the new fill, goals with the die at 7,429,768 um2), and five failed:
``routing``, ``lvs``, ``parasitics``, ``slack`` and ``electrical``. The
whole command took 158 minutes.

The shift and hold misses of run 15 are gone: hold is met in every mode and
corner (worst +0.061 ns, ``func`` and ``shift`` at the fast corner, against
-0.024 ns and -0.874 ns), and ``clocks`` passes all 27 items, so no clock
pin is over 150 ps at the typical corner. What failed:

* ``slack``: setup -1.233 ns in ``func`` and ``mbist`` at the slow corner,
  17 endpoints. The worst path runs from ``pipe_req`` in the control
  registers to the line writer's write enables through broadcast nets of
  0.2 to 0.36 pF on ``sg13g2_buf_1`` and ``sg13g2_buf_2``, whose slews of
  1.2 to 2.3 ns the kit's Liberty allows::

    u_core.u_control_registers.pipe_req$_DFFE_PN0P_/Q    4.8 fF  0.056   2.935
    fanout4930/X (sg13g2_buf_2)                        237.9 fF  0.622   3.459
    fanout4899/X (sg13g2_buf_1)                        228.1 fF  1.172   4.659
    _47963_/X (sg13g2_buf_1)                           196.5 fF  1.238   6.016
    fanout2464/X (sg13g2_buf_1)                        363.2 fF  2.282   7.929
    _47979_/Y (sg13g2_nand2_2)                         266.7 fF  1.682  10.283
    _47981_/Y (sg13g2_nor3_1)                           33.6 fF  0.882  11.518
    u_core.u_line_writer.wen_reg[5]$_DFF_PN0_/D                           -1.233

  The flow's own figure after the ECO was -0.527 ns. Sign-off extracts
  with the kit's via resistances and 12% more capacitance at the slow
  corner, which the flow's extraction left out, and the difference is
  largest on such nets.
* ``routing`` and ``lvs``: two clock nets that the ECO made are open, with
  no wire at all (``clock_delay_net_847700`` between two delay buffers and
  ``clock_delay_net_1107726`` to the clock input of the noise normaliser's
  difference gate), and ``parasitics`` misses the same two nets. The
  routed clock balancing, reading placement estimates for the nets that it
  split, added and removed delay buffers by turns (58 removals), and the
  incremental router lost two of the merged nets.
* ``electrical``: at the slow corner 73 slew, 57 capacitance and 12 fanout
  misses, worst ``fanout7824/X`` at 819 fF against 600 fF and ``wire2598/X``
  with 12 loads, on the same kind of weak broadcast nets and on nets that
  the ECO's antenna diodes loaded after its last ``repair_design``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - Note
   * - Tree (placement wires)
     - -0.052 ns
     - +0.036 ns
     - 42 clock buffers for fanout, one gate moved up (latest branch 3.371 to 3.157 ns)
   * - Global route
     - -1.278 ns
     - not reported
     - 0 overflow, repair without rebuffering
   * - Before the ECO (extracted)
     - -2.095 ns
     - +0.016 ns
     -
   * - After the ECO (extracted by the flow)
     - -0.527 ns
     - +0.029 ns
     - 302 cells added, 603 nets routed again, ``shift`` hold +0.029 ns
   * - Sign-off
     - -1.233 ns
     - +0.061 ns
     -

Own checks
----------

``make xsim``, ``make pads``, ``make em``, ``make tm2``, ``make fill`` and
the scan shift through all four chains on the final database passed, and
so did every planted fault but one. Three checks failed:

* ``make clocks``: insertion 2.794 ns (run 15: 3.410 ns) and hold buffers
  2.82% pass, clock-pin slew passes at the typical corner (94 ps worst),
  but the skew over flops and SRAM pins at the slow corner is 0.690 ns
  against 0.6 ns, from an SRAM pin at 2.104 ns to a flop at 2.794 ns. The
  balancing that added and removed buffers by turns left it there.
* ``make layers``: the two unrouted clock nets, and for the same reason
  ``make layers-fault``, whose planted wire was then not the only miss.
* ``make final-check``: one of the 512 capture registers
  (``u_line_buffer_7.captured_word[0]``) ended outside its pair channel.

Fixes that followed (commits a76c768 and ecab210): the routed balancing
reads the extraction alone, as in run 15, and the placement estimates come
in only for the repairs; the ECO's repairs hold every net to 0.6 ns of slew
at the slow corner; the ECO reports any net left without a wire; antenna
repair tries layer changes before diodes; and the ECO extracts with the
kit's via resistances and the corner scaling that sign-off uses.
