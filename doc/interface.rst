Mandrel-MFD interface
=====================

This document defines what is seen at the pads and through the register ring
of ``mandrel_chip``. It is complete enough to verify the chip from, and the
reference model (``model/mandrel_model.py``) computes exactly the events that
it defines. Times are given in periods of the clock named, and a "cycle"
without a clock name is a ``core_clk`` cycle.

The document covers releases 1.2 to 1.6. Release 1.3 adds the
``SCALE_ENABLE`` register, release 1.4 adds spare cells and changes nothing
that is seen here, release 1.5 makes five error counters saturate, and
release 1.6 makes the pipeline reset hold for any ``pix_clk`` period (see
Resets). A statement that names no release holds for all of them.

Pads
----

Every signal pad is a kit I/O cell. Inputs use ``sg13g2_IOPadIn``. The event
pads and ``evt_clk`` use ``sg13g2_IOPadOut16mA`` so that data and clock have
the same drive. Other outputs use ``sg13g2_IOPadOut4mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``pix_clk``
     - in
     - west
     - (clock)
     - Forwarded pixel clock, 50 MHz, data on both edges
   * - ``pix_data[15:0]``
     - in
     - west
     - ``pix_clk``, both edges
     - Pixel value, unsigned, larger is brighter
   * - ``pix_valid``
     - in
     - west
     - ``pix_clk``, both edges
     - The sample on this edge is a pixel
   * - ``pix_line_start``
     - in
     - west
     - ``pix_clk``, both edges
     - With ``pix_valid``, this pixel is column 0 of a new line
   * - ``evt_clk``
     - out
     - south
     - (clock)
     - Forwarded event clock, ``core_clk`` divided by 2
   * - ``evt_data[7:0]``
     - out
     - south
     - ``evt_clk``
     - Event byte, most significant byte of the event word first
   * - ``evt_valid``
     - out
     - south
     - ``evt_clk``
     - High for the four bytes of one event
   * - ``core_clk``
     - in
     - north
     - (clock)
     - Core clock, 117.5 MHz (8.5 ns period) in function, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - north
     - asynchronous
     - Chip reset, active low
   * - ``ready``
     - out
     - north
     - level
     - The chip accepts pixels (see Ready and accept)
   * - ``overflow``
     - out
     - north
     - level
     - Sticky: an event or an input pixel pair was lost
   * - ``ring_clk``
     - in
     - north
     - (clock)
     - Register ring clock, 12.5 MHz at most
   * - ``ring_din``
     - in
     - north
     - ``ring_clk``
     - Ring data in, from the previous chip or the host
   * - ``ring_load``
     - in
     - north
     - ``ring_clk``
     - Load edge: take the command, load the response
   * - ``ring_dout``
     - out
     - north
     - ``ring_clk``
     - Ring data out, to the next chip or the host
   * - ``test_mode``
     - in
     - east
     - static
     - Test mode: every clock domain on ``core_clk``, resets from ``rst_n``
   * - ``scan_en``
     - in
     - east
     - ``core_clk``
     - Scan shift enable
   * - ``scan_in[3:0]``
     - in
     - east
     - ``core_clk``
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - east
     - ``core_clk``
     - Scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are tied low on the board.
``ready`` and ``overflow`` are levels with no timing relation to a board
clock. They leave a core register and settle within 17 ns, so a host samples
them through its own synchroniser.

Clocks
------

``core_clk``, ``pix_clk`` and ``ring_clk`` are asynchronous to each other.
``pix_clk`` runs at 50 MHz at most. It may run slower, with a period that
varies from cycle to cycle, and it may stop between samples. ``evt_clk`` is
made from ``core_clk`` by a divider flop and leaves on its own pad. Each clock
must run without interruption from at least two periods of ``ring_clk`` before
``rst_n`` is released. If ``pix_clk`` stops, the pixel side does not leave
reset and ``ready`` stays low. The pixel side then leaves reset once
``pix_clk`` runs again, and ``ready`` rises within the bound of section
Resets, counted from the first edge. A pipeline reset also needs ``pix_clk``,
because the pixel side must acknowledge it. If ``pix_clk`` stops during one,
the pipeline reset ends only when ``pix_clk`` runs again, or at ``rst_n``.
Meanwhile commands other than a table write are served as usual, so
``STATUS.pipeline_reset_busy`` can be polled. A table write waits while the
pipeline is held in reset, which needs ``pix_clk`` until the pixel side has
acknowledged the reset. If ``pix_clk`` stops before that, the write waits
until it runs again, and the ring refuses every command after it until it
completes (see Register ring). If ``pix_clk`` stops after it, the write
completes while ``STATUS.pipeline_reset_busy`` is still set.

Pixel input
-----------

The detector sends a line as a run of samples on both edges of ``pix_clk``.
Inputs change between 1.0 and 5.0 ns after the edge that launches them and
are captured on the opposite edge that follows. A sample launched on a rising
edge comes before the sample launched on the next falling edge. A sample with
``pix_valid`` low is ignored, so gaps of any length may stand inside and
between lines. ``pix_line_start`` is read only with ``pix_valid`` high.

A line is the pixel with ``pix_line_start`` high and the valid pixels after
it, up to the next line start. Its columns are numbered from 0. Pixels that
arrive after reset and before the first line start are discarded.

* A line of more than 2,048 pixels is cut at 2,048, the rest is discarded,
  and ``LONG_LINES`` counts it.
* A line of fewer than 2,048 pixels is a short line, and ``SHORT_LINES``
  counts it when the next line starts.
* A line ends at its 2,048th pixel, or for a short line when the next line
  starts. Only then are its last 24 columns decided, so the last short line
  before a pause is decided when the next line starts.

The stated throughput holds when pixels within a line come on every edge and
at least 32 ``pix_clk`` periods of blanking separate the last pixel of one
line from the line start of the next. A gap inside a line, or less blanking,
delays later decisions by the shortfall but loses no pixel unless the input
FIFO fills.

Ready and accept
----------------

``ready`` is high when every clock domain is out of reset, the pixel side has
reported that it left reset, no pipeline reset or memory BIST is running, and
``CONTROL.table_loaded`` is set. ``ready`` follows a write of ``table_loaded``
within 8 cycles of the load edge that takes it. The pixel side decides whether
to accept a sample from a copy of ``ready`` passed through a two-stage
synchroniser on ``pix_clk``. Samples launched before ``ready`` rises are
dropped, and every sample launched on or after the third rising edge of
``pix_clk`` after ``ready`` rises is accepted. A sample in between may go
either way, so a detector that starts a line 60 ns after ``ready`` rises loses
nothing. Acceptance ends at most three rising edges of ``pix_clk`` after
``ready`` falls. A valid sample that is not accepted, or that finds the input
FIFO full, is dropped. ``DROPPED`` counts pixel pairs that lost a pixel for
either reason, a pair being the sample launched on a rising edge of
``pix_clk`` and the one launched on the falling edge after it, and a pair lost
to a full FIFO also sets ``STATUS.input_overflow`` and the ``overflow`` pad.

Detection
---------

The definition below is exact. Integer division rounds toward minus infinity
(``>>`` on two's complement), and a line's length is counted after the cut at
2,048 pixels.

**Window.** Let line *n* be the *n*-th line since the last reset (from 0),
and let the rows of the window be line *n*-8 (row 0) to line *n* (row 8). Row
*r* at column *c* is the stored pixel of line *n*-8+*r* when *c* is less than
that line's length, and otherwise the same line's last pixel (its column
length-1), so a short line shows no step. A row whose line has not been
written since the last reset reads ``PAD_VALUE``. That happens only while *n*
< 8, so such rows never reach a decided pixel.

**Decided pixels.** The window runs along the newest line, and its length *L*
is the length of line *n*. Pixel *c* of the centre line *n*-4 is decided when
*n* >= 8, *c* < *L* and a CFAR reference exists for *c* (see CFAR). The first
centre line that can make events is therefore line 4 after each reset. When
the centre line is longer than line *n*, its columns from *L* on are never
decided, and when *L* < 19 none of its columns is, because neither CFAR side
exists. ``CUT_LINES`` counts the centre lines that were decided only in part
for this reason. We accept the loss because deciding the rest would hold the
next line for up to 2,048 cycles.

**Vertical binomials.** With ``GAUSSIANS`` = *N*, the chip keeps the *N*
largest of the orders 8, 6, 4, 2 and 0. For order *k*, the vertical sum at
column *c* is ``V_k[c] = sum over i of C(k, i) * row(4 - k/2 + i)[c]`` for *i*
from 0 to *k*.

**Edge extension.** ``V_k[c]`` for *c* < 0 is ``V_k[0]``, and for *c* >= *L*
it is ``V_k[L-1]``. Each line is thus extended with its own edge columns, so
neither edge sees a step.

**Horizontal binomials.** ``S_k[c] = sum over j of C(k, j) * V_k[c - k/2 + j]``
for *j* from 0 to *k*, and the Gaussian is ``G_k[c] = floor(S_k[c] * 4 /
4^k)``, an 18-bit unsigned value with two fractional bits.

**Differences.** The orders in use, from narrowest, are *o_0* < *o_1* < ...
The difference of scale *s* is ``D_s = G_{o_(s+1)} - G_{o_s}``, wider minus
narrower, so a dark object scores positive. *N* Gaussians give *N*-1 scales,
numbered from 0 (narrowest).

**Scale gains.** Each scale has the fixed gain ``g_s = round(256 * n_0 /
n_s)``, where ``n_s`` is the root sum of squares of the two-dimensional kernel
of scale *s*. It evens out the noise that the kernels pass, so that the
maximum across scales compares like with like.

.. list-table::
   :header-rows: 1

   * - ``GAUSSIANS``
     - Orders
     - Gains ``g_s``, scale 0 first
   * - 3
     - 8, 6, 4
     - 256, 418
   * - 4
     - 8, 6, 4, 2
     - 256, 539, 881
   * - 5
     - 8, 6, 4, 2, 0
     - 256, 1446, 3043, 4974

**Noise normalization.** The table address is ``A = floor(G_8 / 512)``, the
top 9 bits of the integer part of the widest Gaussian. ``R = TABLE[A]``, 16
bits unsigned. For each scale, ``E_s = floor(D_s * g_s / 256)``, ``P_s =
floor(E_s * R / 65536)`` and the score is ``P_s`` clamped to 0 to 255.

The host writes ``R = min(65535, round(2^17 / (n_0 * sigma)))``, where
``sigma`` is the pixel noise at a mean of ``128 * A + 64`` counts (quantum noise plus
read noise, from calibration). A score of 8 is then one standard deviation of
the scale's own noise.

**Scale enable.** From release 1.3, the clamped score ``P_s`` of a scale
whose bit *s* in ``SCALE_ENABLE`` is 0 is replaced by 0 before the
cross-scale maximum. Everything after the maximum, the CFAR reference, the
score floor and the neighbour rule included, sees only the resulting
``score[c]``. Release 1.2 has no mask. It behaves as ``SCALE_ENABLE`` = 0xF,
the reset value, and a release 1.3 chip with all scales enabled makes the
same events as release 1.2.

**Cross-scale maximum.** ``score[c]`` is the largest of the scale scores, and
``scale[c]`` is its scale number, the smallest one on a tie.

A disabled scale scores 0 and can win only where all enabled scales score 0
as well. Such a cell never passes the floor, and an event therefore always
names an enabled scale. With no scale enabled, ``score[c]`` is 0 in all
columns and nothing is detected.

**CFAR.** For a cell under test *c* in a window of length *L*, the left
reference sum ``Lsum`` is the sum of ``score[c-18]`` to ``score[c-3]`` and
exists when *c* >= 18. The right sum ``Rsum`` is the sum of ``score[c+3]`` to
``score[c+18]`` and exists when *c* + 18 <= *L* - 1. The reference is ``Lsum +
Rsum`` when both exist, ``2 * Lsum`` or ``2 * Rsum`` when only one exists, and
the cell is not decided when neither exists. Cells outside the line are never
averaged. A decided cell *c* passes when both of these hold:

* ``score[c] > SCORE_FLOOR``
* ``512 * score[c] > CFAR_SCALE * reference``, so with ``CFAR_SCALE`` = 64 the
  score must exceed four times the mean of the 32 reference cells

**Neighbours.** Pixel *c* is detected when it passes and no passing cell
within two columns beats it. A passing cell *c*-1 or *c*-2 with a score of at
least ``score[c]``, or a passing cell *c*+1 or *c*+2 with a score above
``score[c]``, keeps *c* from being detected. Cells that do not pass and cells
outside the line never block. This keeps one event for a peak along the
line, the leftmost one on a tie.

For example, a dark object that saturates columns 1,000 to 1,011 of a line
scores 255 on all twelve. Columns 1,000 and 1,001 fail the CFAR, because
nine and eight cells of 255 stand in their right references. Column 1,002
passes and is detected, and columns 1,003 to 1,009 pass but are blocked by
their passing left neighbours.

As an example of the scale enable, take a pixel whose scale 0 scores 200 and
whose scale 1 scores 120, with scales 2 and 3 below 120. With all scales
enabled it has ``score[c]`` = 200 at scale 0. With ``SCALE_ENABLE`` = 0xE
(scale 0 disabled) it has ``score[c]`` = 120 at scale 1, and it makes an event
at scale 1 with score 120 if 120 exceeds ``SCORE_FLOOR``, passes the CFAR and
is not blocked by a neighbour. The reference cells are masked in the same
way. Disabling a scale can therefore also lower the reference of nearby
cells, and a cell that failed the CFAR with all scales enabled may pass with
fewer.

Events
------

An event is the 32-bit word ``{line[10:0], column[10:0], scale[1:0],
score[7:0]}``, where ``line`` is the centre line number since the last reset
modulo 2,048. Events leave in raster order, by line and then by column.

The encoder writes each event into a FIFO of 256 places in the event SRAM.
Beside them the output holds the next event in a register and the event that
it is sending, so up to 258 events can be between the encoder and the pads.
An event that finds the 256 places taken is dropped, ``EVENTS_LOST`` counts
it, and ``STATUS.event_overflow`` and the ``overflow`` pad are set. Events
already in the FIFO are kept.

``evt_clk`` is ``core_clk`` divided by 2, 17.0 ns at 117.6 MHz. ``evt_data``
and ``evt_valid`` change only on the ``core_clk`` edge at which ``evt_clk``
falls, and the receiver samples them on the rising edge of ``evt_clk``.
An event is four bytes on four consecutive ``evt_clk`` periods with
``evt_valid`` high, most significant byte first. ``evt_valid`` is low for at
least one ``evt_clk`` period after each event, so the receiver frames on its
rising edge. An event cut short by a reset ends with ``evt_valid`` low, and
the receiver discards it. While the FIFO holds further events, they leave
back to back, one every five ``evt_clk`` periods (85 ns): four bytes, then
exactly one period with ``evt_valid`` low. The output therefore drains the
FIFO at 11.76 million events per second, and a burst that outruns this fills
the FIFO and loses events as described above.

From the rising ``core_clk`` edge at which the encoder writes an event into
an empty FIFO with the output idle, the first byte appears at ``evt_data`` on
the 4th or 5th rising edge after it, depending on the phase of ``evt_clk``.
An RTL assertion holds this delay.

Register ring
-------------

Each chip holds a 32-bit shift register on ``ring_clk``, and the scanner's
four chips are chained ``ring_din`` to ``ring_dout``. On a rising edge with
``ring_load`` low, the register shifts by one bit toward its most significant
end, takes ``ring_din`` into bit 0, and ``ring_dout`` shows bit 31. On a
rising edge with ``ring_load`` high, nothing shifts. The register's contents
become the chip's command, and the register takes the response to the
previous command. Read data therefore returns one frame late. Nothing else
changes the shift register.

The host shifts 32 bits a chip, most significant bit first, then raises
``ring_load`` for one edge. Load edges must be at least 32 edges per chip
plus one apart, which is 33 edges for one chip and 129 for the scanner's
chain of four. The command frame is ``{write, address[14:0], data[15:0]}``. The
response frame is ``{done, address[14:0], data[15:0]}`` of the last command
that the chip took. ``done`` is 1 when that command completed before the load
edge, and ``data`` is the read data of a read and the written data of a
write. When ``done`` is 0 the rest of the frame is 0. The first load edge
that takes a command after reset has none before it, so it loads all
zeros. A command completes within 256 cycles at any pixel rate that the
specification allows, so with 33 or more ``ring_clk`` periods per frame and
``pix_clk`` running every response is done.

A load edge that finds the last command still outstanding is refused. The chip
discards the command in the frame, loads a response of all zeros, and goes on
with the outstanding command, which still completes. Apart from the first load
edge that takes a command after reset and the load edges before it, a response
with ``done`` = 0 therefore means that the command loaded with it was
discarded, and the host sends that command again in a later frame. Completion
reaches the ring through a two-stage synchroniser, so a load edge up to three
``ring_clk`` periods after the command completes may still be refused. Refused
loads never change which command a response describes, however many of them
arrive. The first load edge that finds the command complete loads its response
with ``done`` = 1 and takes its own command as usual.

For example, a table write ``W`` that waits behind a pipeline reset with
``pix_clk`` stopped before the pixel side acknowledged it, followed by reads
``A``, ``B`` and ``C``, gives the responses below.

.. list-table::
   :header-rows: 1

   * - Load edge
     - Command in the frame
     - Response loaded
     - Command taken
   * - 1
     - ``W``
     - the command before ``W``, done
     - yes
   * - 2 (``W`` waiting)
     - ``A``
     - all zeros
     - no
   * - 3 (``W`` waiting)
     - ``B``
     - all zeros
     - no
   * - 4 (after ``pix_clk`` restarts and ``W`` completes)
     - ``C``
     - ``W``, done, with the written data
     - yes
   * - 5
     - ``A`` again
     - ``C``, done, with its read data
     - yes

While the ring domain is in reset, the shift register is held at 0 and
``ring_load`` is ignored. A load edge before the fifth rising edge of
``ring_clk`` after ``rst_n`` rises issues no command and loads all zeros, so
the host loads its first frame on the fifth edge or later. While only the core
domain is in reset, a load edge issues no command and loads a response of all
zeros.

Registers
---------

Reads of an unlisted address return 0, and writes to one are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x4D46
     - Chip identity
   * - 0x0001
     - ``CONTROL``
     - R/W
     - 0
     - bit 0 ``table_loaded``, bit 1 ``pipeline_reset`` (write 1), bit 2
       ``bist_start`` (write 1), bit 3 ``clear_sticky`` (write 1); bits 1 to
       3 read as 0; bits 15:4 read as 0, and writes to them are ignored
   * - 0x0002
     - ``STATUS``
     - R
     - 0
     - bit 0 ``ready``, bit 1 ``bist_busy``, bit 2 ``bist_done``, bit 3
       ``bist_fail``, bit 4 ``table_write_refused``, bit 5
       ``event_overflow``, bit 6 ``input_overflow``, bit 7
       ``pipeline_reset_busy``
   * - 0x0003
     - ``PAD_VALUE``
     - R/W
     - 0
     - Value of rows that are not written since the last reset, 16 bits
   * - 0x0004
     - ``CFAR_SCALE``
     - R/W
     - 64
     - Bits 7:0, threshold factor in sixteenths; bits 15:8 read as 0
   * - 0x0005
     - ``SCORE_FLOOR``
     - R/W
     - 16
     - Bits 7:0, least score that can be detected (exclusive); bits 15:8
       read as 0
   * - 0x0006
     - ``LINES``
     - R
     - 0
     - Lines ended since the last reset, modulo 65,536
   * - 0x0007
     - ``SHORT_LINES``
     - R
     - 0
     - Short lines since the last reset, saturating at 0xFFFF from release
       1.5 (modulo 65,536 before)
   * - 0x0008
     - ``LONG_LINES``
     - R
     - 0
     - Long lines since the last reset, saturating at 0xFFFF from release
       1.5 (modulo 65,536 before)
   * - 0x0009
     - ``DROPPED``
     - R
     - 0
     - Pixel pairs dropped since ``rst_n``, saturating at 0xFFFF from
       release 1.5 (modulo 65,536 before)
   * - 0x000A
     - ``EVENTS_LOST``
     - R
     - 0
     - Events dropped at a full FIFO since the last reset, saturating at
       0xFFFF from release 1.5 (modulo 65,536 before)
   * - 0x000B
     - ``BIST_FAIL``
     - R
     - 0
     - Bits 9:0, one per macro that failed the last BIST: bits 0 to 7 line
       buffers 0 to 7, bit 8 reciprocal-sigma table, bit 9 event FIFO
   * - 0x000C
     - ``EVENTS``
     - R
     - 0
     - Events written into the FIFO since the last reset, modulo 65,536
   * - 0x000D
     - ``CUT_LINES``
     - R
     - 0
     - Centre lines *n*-4 decided only in part, because line *n* (*n* >= 8)
       was shorter than line *n*-4, since the last reset, saturating at
       0xFFFF from release 1.5 (modulo 65,536 before). A line is counted
       when line *n* ends. A centre line counts also when none of its
       columns is decided.
   * - 0x000E
     - ``SCALE_ENABLE``
     - R/W
     - All ones, one bit per scale (0xF on this chip, 0x7 with four
       Gaussians, 0x3 with three)
     - Bits ``GAUSSIANS`` - 2 to 0, bit *s* enables scale *s* in the
       cross-scale maximum
       (release 1.3 and later)
   * - 0x1000 to 0x11FF
     - ``TABLE``
     - W
     - (not reset)
     - Reciprocal-sigma table, entry = address - 0x1000; reads return 0

"The last reset" is ``rst_n`` or a pipeline reset, whichever came later.
``clear_sticky`` clears ``table_write_refused`` and ``event_overflow``.
``input_overflow`` is cleared by a pipeline reset. The ``overflow`` pad is
``event_overflow`` or ``input_overflow``. ``bist_done`` and ``bist_fail`` are
cleared by the next ``bist_start``.

``SCALE_ENABLE``'s upper bits read as 0, and a pipeline reset leaves it as it
is. Release 1.2 has no such register. There 0x000E is an unlisted address,
which reads 0 and ignores writes. A read after a chip reset therefore gives
0x000F on release 1.3 and 0 on release 1.2.

From release 1.5 the five error counters ``SHORT_LINES``, ``LONG_LINES``,
``DROPPED``, ``EVENTS_LOST`` and ``CUT_LINES`` saturate. Each counts as
before up to 0xFFFF and then reads 0xFFFF, whatever further faults come,
until the reset that clears it: ``rst_n`` for ``DROPPED``, and ``rst_n``
or a pipeline reset for the other four. A read of 0xFFFF therefore means
at least 65,535 faults since that reset. Releases 1.2 to 1.4 count all
five modulo 65,536, so 70,000 dropped pairs read 0xFFFF on release 1.5
and 4,464 on release 1.4. The faults themselves are handled as before, and
``STATUS.input_overflow``, ``STATUS.event_overflow`` and the ``overflow``
pad are set as in release 1.4. ``LINES`` and ``EVENTS`` still count modulo
65,536, so that a host can take rates from the difference of two reads.
``ID`` reads the same on both releases, and only a counter driven past
0xFFFF tells release 1.5 from release 1.4.

Where requests meet
-------------------

* **Table write against lookup.** The normalizer reads the table for every
  column. A table write waits until a cycle without a lookup, and the command
  completes only then. Every lookup after that cycle reads the new value. At
  the specified pixel rate such a cycle comes within 256 cycles.
* **Table write during BIST.** It is refused, the table is not written,
  ``STATUS.table_write_refused`` is set, and the command completes. This
  holds from the ``bist_start`` command on, also while the BIST's pipeline
  reset waits for ``pix_clk``: the write is refused at once.
* **Configuration write against traffic.** A write to ``PAD_VALUE``,
  ``CFAR_SCALE`` or ``SCORE_FLOOR`` takes effect within 4 cycles. Pixels that
  are in the pipeline at that time may be decided with either value, and the
  order is free.
* **Scale enable write against traffic (release 1.3).** Every centre line is
  decided with one value of ``SCALE_ENABLE``. The chip copies the register
  on the cycle in which it scores column 0 of a line and keeps the copy
  until column 0 of the next line. The centre line that is being decided
  when the write completes may use the old or the new value, and every later
  centre line uses the new one. A write whose response with ``done`` = 1 has
  been loaded before line *n* starts at the pads therefore applies to centre
  line *n*-4 and all later lines.
* **Fault against a saturated counter (release 1.5).** A fault that finds
  one of the five error counters at 0xFFFF is handled as at any other
  count, and the counter stays at 0xFFFF. ``LINES`` and ``EVENTS`` go on
  counting as on release 1.4.
* **Fault against the clearing reset.** A fault that meets the reset that
  clears its counter (``rst_n``, or for all but ``DROPPED`` a pipeline
  reset) is not counted, and the counter reads 0 after the reset. This
  holds for a saturated counter as for any other.
* **Counter read against saturation (release 1.5).** ``DROPPED`` is counted
  on ``pix_clk`` and read through a Gray-coded copy, which holds with the
  count. A read that crosses saturation therefore returns a value
  from before it or 0xFFFF, and never a wrapped value.
* **Ring command against traffic.** No command stalls the pipeline or loses a
  pixel, except a pipeline reset or a BIST start.
* **Ring load against an outstanding command.** The load is refused, as under
  Register ring.
* **Pipeline reset against traffic.** Pixels in the pipeline and events in
  the FIFO are discarded, an event being sent is cut short, and samples that
  arrive before acceptance resumes are dropped and counted.
* **BIST against traffic.** As a pipeline reset, then the BIST sequence.
* **Full event FIFO against a new event.** The new event is dropped, as
  under Events.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Leaves
     - Minimum length
   * - Chip reset
     - ``rst_n`` low, asserted asynchronously
     - every register and counter, ``table_loaded``
     - the table contents
     - 2 periods of ``ring_clk`` (160 ns) with every clock running
   * - Pipeline reset
     - ``CONTROL.pipeline_reset``, or a BIST start
     - input FIFO, line writer (line count, stored lengths, short, long and
       cut counts), window, filters, CFAR, event FIFO and output,
       ``EVENTS``, ``EVENTS_LOST``, ``event_overflow``, ``input_overflow``
     - ring, configuration, ``table_loaded``, table, ``DROPPED``
     - made by the chip, 24 cycles at most plus 6 periods of ``pix_clk``

``rst_n`` is released into each domain through a two-stage reset
synchroniser. The pixel side is released only after the core side, and then
reports that it left reset. ``ready`` rises at most 12 cycles plus 6
``pix_clk`` periods and 4 ``ring_clk`` periods after ``rst_n`` rises,
provided ``table_loaded`` is set, which after a chip reset needs a ring
command.

A pipeline reset holds both sides of the input FIFO in reset together. The
core side is released first, and the pixel side after it. ``ready`` is low
from the command until the pixel side is released. After a pipeline reset the
stored lines count as not written, and line numbering starts again at 0.
``ready`` rises again at most 30 cycles plus 6 ``pix_clk`` periods after the
command's load edge, if ``table_loaded`` is set.

Releases 1.2 to 1.5 keep this only while ``pix_clk`` runs through the
pipeline reset at about 20 MHz or faster. With a slower ``pix_clk``, or one
that stops during the handshake, old pairs in the input FIFO can be read
again after the reset, and every later event then carries a line number
that is too high.

In ``test_mode`` every reset synchroniser passes ``rst_n`` straight through,
so the tester controls every flop's reset directly.

Memory BIST
-----------

``CONTROL.bist_start`` starts a march test of all ten macros through their
BIST ports at ``core_clk``. The chip first applies a pipeline reset and waits
until the pipeline and the event output are idle. It clears ``table_loaded``,
holds every memory enable low for at least one cycle on each side of each
change of the macros' BIST enable, runs the test on all ten macros at once,
and then resets the event FIFO and the line writer again. ``STATUS.bist_busy``
is high throughout. At the end ``bist_done`` is set, ``BIST_FAIL`` holds a bit
for each macro that failed, and ``bist_fail`` is their OR. The test is March
C- over solid backgrounds, ``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0)}``. ``bist_busy`` clears and ``bist_done`` is set at most
5,200 cycles plus 6 ``pix_clk`` periods after the command's load edge. A
``bist_start`` or a pipeline reset while ``bist_busy`` is set is ignored. The
march overwrites the table, so ``ready`` stays low until the host has written
the table again and set ``table_loaded``.

Figures
-------

The bench prints two figures that the specification bounds.

* ``FIGURE lines_per_s`` comes from the workload run, which sends 2,048-pixel
  lines back to back at the full pixel rate with 32 ``pix_clk`` periods of
  blanking and one known target per line. It is the number of lines less one,
  divided by the time between the first and the last line's event. The run
  fails on any overflow or missing event. It must be at least 45,000.
* ``FIGURE latency_cycles`` is the largest, over isolated targets, of the time
  from the target pixel's launch at the pads to its event's first byte at the
  pads, less four line periods, less the shortest encoder-to-pad delay of 4
  cycles, in ``core_clk`` cycles. It must be at most 64.
