Run 05: capture registers at their pins
=======================================

The CI floorplan check on a fresh clone (the flow of commit 58c9ce0) found
capture registers outside their pair channel::

    FAIL capture_in_channel: 6 of 512 capture registers outside their pair channel
         {u_core.u_line_buffer_2.captured_word\[14\]$_DFF_PN0_} ...

Global placement pulls a capture register toward the serializer and the
window logic above the columns, and nothing held it at its macro. Placement
fences (an exclusive or inclusive region over each pair channel) made the
global placer diverge (``GPL-0305``) in both forms, so we place the capture
registers by script after global placement instead, each beside its own
``A_DOUT`` pin on the channel side, and let detailed placement legalize them.
A first version left one register a cell's width past the macro's end, and a
second one pushed bit 62 out where the pins (11.2 um apart) are denser than
the flops (16.8 um wide) can follow in one row. Even and odd bits now take
alternate rows, and the end bits keep a cell's width from the macro's ends.

The same run showed 247 failing core endpoints at -0.337 ns. Most were scan
enable pins behind a 4,700-pin buffer tree, which the flow's 4.0 ns input
budget for ``scan_en`` at 8.5 ns could not reach, and the CFAR decision,
which also drove the enable of a clock gate. With ``scan_en`` at 2.0 ns in the
flow and the CFAR event fields loading on every decided column (commit
42b86a1), the result was:

.. image:: images/place_05.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Capture registers outside their channel
     - 6 of 512
     - 0 of 512
   * - Core WNS / TNS at placement, slow (ns)
     - -0.337 / -18.16
     - -0.004 / -0.004
   * - Failing core endpoints
     - 247
     - 1
   * - Hold WNS, fast, ideal clocks (ns)
     - +0.104
     - +0.088
   * - Utilisation over the L
     - 53.4%
     - 53.4%

The floorplan check passed all 23 items after the fix. Not run here: the
clock tree, routing and DRC.
