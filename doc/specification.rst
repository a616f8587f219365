Mandrel-MFD specification
=========================

Mandrel-MFD is a foreign-body detector for food X-ray inspection, built as
one flat chip in IHP SG13G2. It takes one 2,048-pixel segment of a 0.1 mm
line detector, and four chips cover the 820 mm belt of the scanner. The chip
filters every pixel at three matched scales, divides each score by the noise
expected at the local brightness, and reports the peaks that stand out from
their neighbours as 32-bit events. The core runs at 117.5 MHz and takes one
pixel per cycle.

What is seen at the pads and through the register ring, including the exact
detection arithmetic, is defined in *Mandrel-MFD interface*. This document
describes how the chip is built to meet it. Figures marked (estimate) are
first-plan numbers, and the Status section says when they are replaced.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module, the only sign-off level
     - ``mandrel_chip``, with the pad cells
   * - Logic below the pads
     - ``mandrel_core`` (RTL hierarchy only, not hardened)
   * - Clocks
     - ``core_clk``, ``pix_clk``, ``ring_clk``, and ``evt_clk``, which is
       generated from ``core_clk`` and defined on its output port
   * - Modes
     - ``func``, ``shift``, ``mbist``
   * - Sizing parameter
     - ``GAUSSIANS`` in ``mandrel_core``, 4 planned, 3 to 5 allowed

We keep a single level. With about 31,000 cells (estimate) and ten SRAMs the
chip routes flat, and a hardened core would only add abstracts, a second
power grid and a split IR-drop budget. The analog front end of the next
variant will go into the empty northeast corner of the core as a hard macro.

Data flow
---------

Pixels arrive two per ``pix_clk`` period at the west pads, and events leave
at the south pads. In between, every pixel passes the units below in this
order. Kit cells and macros are instantiated only inside the wrapper modules
(``clock_gate``, ``clock_mux``, ``clock_inverter``, ``sync_2ff``,
``reset_sync``, ``hold_delay``, ``sram_512x64``, ``sram_512x16``,
``sram_256x32``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Function
   * - Input capture
     - ``pixel_capture``, ``pixel_fifo``
     - DDR capture of two pixels per ``pix_clk`` period and a 16-entry
       asynchronous FIFO of pixel pairs into ``core_clk``
   * - Line writer
     - ``line_writer``
     - Packs four pixels into a 64-bit word, counts columns and lines, and
       schedules the SRAM slots
   * - Line window
     - ``line_buffer`` (eight), ``line_window``
     - Eight stored lines and the incoming one give a 9-pixel column per
       cycle
   * - Gaussian bank
     - ``gaussian_bank``, ``binomial_column``, ``binomial_row``
     - Separable binomials of orders 8, 6, 4 and 2, and their differences
   * - Noise normalizer
     - ``noise_normalizer``, ``sigma_table``
     - Scale gains and the reciprocal-sigma lookup
   * - Detector
     - ``scale_max``, ``cfar``, ``event_encoder``, ``event_fifo``,
       ``event_output``
     - Cross-scale maximum, CFAR decision, event FIFO and byte output
   * - Register ring
     - ``ring_port``, ``ring_bridge``, ``control_registers``
     - Host access to the configuration, status and table
   * - Memory BIST
     - ``memory_bist`` and a collar in each SRAM wrapper
     - March test of all ten macros through their BIST ports

**Input capture.** Each pixel is sampled on the ``pix_clk`` edge opposite to
the one that launched it. The falling-edge capture flops hang on a
``clock_inverter`` branch of ``pix_clk``. A pair register collects the
earlier and the later pixel of a period, and the pair (36 bits with both
valid and line-start flags) is written into a flop FIFO with Gray pointers.
The pixel side decides acceptance from its own synchronised copy of
``ready``, as described in *Mandrel-MFD interface*, section Ready and accept.

**Line writer.** The column counter is 12 bits wide, so a line that runs past
2,048 pixels is seen and cut rather than wrapped. For every stored line the
writer records its length, and it counts the lines written since the last
reset. Only word addresses 0 to 511 ever reach an SRAM.

**Line window.** The eight line buffers read the same word together, and the
window rotates the rows so that row 0 is always the oldest line. After the
rotation, rows that were not written since the last reset and columns beyond
a stored line's length are replaced by ``PAD_VALUE``. No SRAM access is made
for them.

**Gaussian bank.** A triangle of pairwise sums down the 9-pixel column gives
the vertical binomials of every order at once. Each Gaussian then gets a
horizontal binomial of its own order, and neighbouring Gaussians are
subtracted, wider minus narrower, so that a dark object scores positive. At
each line start the horizontal delay lines are loaded with the vertical sums
of column 0. At the end of a line the window runs 22 more columns at once,
without waiting for the next line, and repeats the vertical sums of the last
column. This is the edge extension of *Mandrel-MFD interface*, section
Detection, so neither edge of a segment sees a step.

**Noise normalizer.** The top nine bits of the widest Gaussian address the
reciprocal-sigma table, a 512x16 SRAM written by the host at calibration.
Each difference is multiplied by its fixed scale gain and then by the table
value, in two multiplier stages.

**Detector.** The cross-scale maximum keeps the best scale score and its
scale number. The CFAR keeps 16 reference cells and 2 guard cells on each
side of the cell under test, and averages only cells that lie inside the
line. Its delay line is restarted at every line start. A detected pixel
becomes an event word, which goes through a 256-entry FIFO in the 256x32
SRAM to the byte serializer and the forwarded clock.

**Register ring.** Each chip holds a 32-bit shift register on ``ring_clk``.
Commands cross into ``core_clk`` and responses cross back, and the shift
register changes only by shifting or on the load edge. A table write waits
for a cycle in which the normalizer makes no lookup.

Throughput
----------

A line of 2,048 pixels and its 22 flush columns take 2,070 core cycles. At
117.5 MHz and 45,000 lines/s a line period is 117.5e6 / 45,000 = 2,611
cycles, so the core has 541 cycles (21%) to spare per line.

The input, not the core, sets the line rate. At the full pixel rate the
detector sends 100 Mpixel/s, so a 2,048-pixel line takes 1,024 ``pix_clk``
periods. With the minimum blanking of 32 periods the line period is 1,056 x
20 ns = 21.12 us, which is 47,348 lines/s, 5.2% above the requirement. The
core needs only 2,070 x 8.5 ns = 17.6 us of each 21.12 us.

The flush run is what the input FIFO has to absorb. It lasts 22 x 8.5 ns =
187 ns, during which up to 18.7 pixels (about 10 pairs) of the next line can
arrive, even with no blanking at all. The FIFO holds 16 pairs. Afterwards the
core drains the backlog at 1 - 100 / 117.6 = 0.15 pixels per cycle, in about
125 cycles, so no pixel is lost.

Decision latency
----------------

A pixel's decision must reach the encoder within four line periods plus 64
core cycles of its arrival at the pads. The four line periods pay for the
vertical reach, because the centre row is four lines older than the incoming
row. The horizontal reach is 4 columns for the widest Gaussian, 2 guard cells
and 16 reference cells, 22 pixels in all. At 100 Mpixel/s one pixel lasts
1.18 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 78 22

   * - Step
     - Core cycles (estimate)
   * - DDR capture, pair register and FIFO write (up to two ``pix_clk``
       periods, 40 ns)
     - 4.7
   * - FIFO pointer synchroniser and read
     - 3
   * - Horizontal reach, 22 x 1.18 = 25.9, plus word completion and
       serializer position, up to 3.5
     - 29.4
   * - SRAM address, access and capture
     - 2
   * - Transport register
     - 1
   * - Rotation mux and vertical triangle
     - 3
   * - Horizontal binomials and differences
     - 2
   * - Normalizer (address register, table access, capture, two multiplier
       stages)
     - 5
   * - Cross-scale maximum
     - 1
   * - CFAR sums, threshold and compare
     - 2
   * - Encoder into the FIFO
     - 1
   * - Total
     - 54.1

That leaves 9.9 cycles of margin against the 64. The margin covers a few
extra register stages in the lookup or CFAR path. It would not cover a wider
CFAR window, because every reference cell added on the right adds 1.18
cycles, and nine more would exceed it. The budget assumes that pixels
within a line come on every ``pix_clk`` edge and that lines are separated by
at least 32 periods of blanking. Less blanking or a gap inside a line delays
later decisions by the shortfall.

Line buffer
-----------

Each of the eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros holds one line,
four 16-bit pixels a word, so word *w* holds columns 4\ *w* to 4\ *w* + 3.
Every word address gets one 4-cycle slot. In the slot all eight macros read
word *w* together, and the incoming line's word *w* is then written at the
same address into the macro that held the oldest line, whose word has just
been read. Since the eight reads share the address, 512 bits arrive every
fourth cycle.

Those 512 bits must be registered at once. The macro's read access is 6.4 to
6.6 ns at the slow corner, and its output is characterized only up to
0.064 pF. The read budget is 8.5 ns, plus at least 0.2 ns from the early SRAM
clock (see Clock tree), less 6.6 ns x 1.05 for the derate, less 0.25 ns of
uncertainty, which leaves 1.52 ns. The capture flop's setup takes about
0.2 ns of that (estimate). Beyond about 300 um of wire (estimate, at 0.2 fF
per um) the load runs off the table, so each word goes into a capture
register placed along the macro's own pin edge, with no logic in front of
it. A 4:1 serializer next to it then sends 16 bits per cycle. Only 8 x 16
bits travel from the macros to the window logic.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - North pad, westmost signal pad
     - 8.5 ns in ``func`` and ``mbist``, 40 ns in ``shift``
     - All processing and all ten SRAMs (``A_CLK`` and ``A_BIST_CLK``)
   * - ``pix_clk``
     - Middle of the west side
     - 20 ns, data on both edges
     - DDR capture and the FIFO write side
   * - ``ring_clk``
     - North pad
     - 80 ns
     - Ring shift register and its half of the bridge
   * - ``evt_clk``
     - Divider flop on ``core_clk``, a buffer, the south pad
     - 17.0 ns
     - Forwarded with the event data

The three pad clocks are asynchronous to each other. The 8.5 ns period is
117.6 MHz, which covers the 117.5 MHz requirement. Every clock gets the core
uncertainty of 0.25 ns for setup and 0.05 ns for hold.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Constraints
   * - ``func``
     - All four clocks at their functional periods, ``test_mode`` and
       ``scan_en`` held at 0, the pad clock domains asynchronous
   * - ``shift``
     - ``test_mode`` held at 1, which switches the ``pix_clk`` and
       ``ring_clk`` domains onto ``core_clk`` through ``clock_mux`` wrappers.
       Every chain then shifts on the core clock pad at 40 ns (25 MHz).
       ``scan_en`` is left free and no path between the merged domains is
       cut, so the shift paths and the capture paths are both checked for
       setup and hold.
   * - ``mbist``
     - The ``func`` constraints plus case analysis that holds the BIST
       enable register (``bist_enable_reg`` in ``memory_bist``) at 1, so the
       BIST ports of the macros are timed at 8.5 ns

Leaving ``scan_en`` free in ``shift`` matters because the capture cycle
launches from one former domain and captures in another, all on ``core_clk``.
A constraint set that held ``scan_en`` at 1 would leave those paths
unchecked.

Clock tree
----------

Three limits hold at every corner, in ``func`` and in ``shift`` (where every
flop is on ``core_clk``): insertion delay from each clock pad to every flop
and SRAM clock pin under 3.5 ns, skew across flops and SRAM clock pins
together under 0.6 ns, and hold buffers under 10% of cell area. Our own
script reads all three per clock from the routed database.

The 20 SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of ten macros) are aimed
0.2 to 0.3 ns ahead of the register tree's mean arrival. That gives the read
path its extra time. The skew budget is the register tree's late half-spread,
plus the aim, plus the spread among the 20 SRAM pins. With a register tree
spread of 0.27 to 0.35 ns (estimate), the worst case is 0.175 + 0.3 = 0.475
ns, which leaves 0.125 ns for the SRAM pins among themselves. At the other end
of the range (0.135 + 0.2) they may spread by 0.265 ns.

In ``shift`` the ``pix_clk`` and ``ring_clk`` branches hang behind their
muxes on a point of the ``core_clk`` tree chosen so that their flops land at
the core tree's insertion. Tapping the tree at its root would put them about
1 ns early. A chain that crosses from one branch to another does so through a
lockup latch.

SRAM inputs
-----------

The macros need 0.85 ns of hold on ``A_ADDR`` and 1.0 to 1.2 ns on ``A_DIN``
and ``A_BM`` at the slow corner, and the BIST ports have the same figures.
The early SRAM clock helps hold by its 0.2 to 0.3 ns, but a flop's
clock-to-output of about 0.4 ns (estimate) is still short of 1.2 ns. Every
SRAM data, address and control input, BIST ports included, therefore gets one
planned delay cell (``sg13g2_dlygate4sd3_1``, about 0.66 ns at the slow
corner) inside a ``hold_delay`` wrapper. As an example, the worst ``A_DIN``
case comes to 0.4 + 0.66 + 0.2 - 1.2 - 0.05 = 0.01 ns, so the repair step
may still add a cell on a few bits. At 1.05 ns of hold the same sum leaves
0.16 ns.

The shared 64-bit write bus of the line buffers takes its delay once, in
``line_writer``, before it fans out to the eight macros. ``A_DIN`` has
negative setup in the kit's Liberty, so the long bus has setup room. The BIST
collars drive ``A_BIST_DIN`` and ``A_BIST_BM`` from a few pattern flops per
macro, so those delays also sit before the fan-out. ``A_BM`` is tied high in
functional use, and ``A_DLY`` is tied to 1 as the datasheet recommends. A
tied input needs no delay.

The count follows from this. Each line buffer has 9 address and 3 control
inputs (96 in all), the write bus 64, the table 28 and the FIFO 43, which is
231 cells for the functional ports. The BIST address and control inputs add
12 per macro and the pattern inputs 2, about 140, so the total is about 370
cells (estimate), 6,000 um² or 1.2% of cell area. We count them as hold
buffers in the clock report.

Port timing
-----------

The board-side figures are listed in *Mandrel-MFD integration notes*,
section Board timing. Here we derive what they leave on the chip.

**Pixel input.** Data change 1.0 to 5.0 ns after each ``pix_clk`` edge and
are captured on the opposite edge 10 ns later, so the eye at the pads is 6 ns
wide with 5 ns of setup and 1.0 ns of hold. Since the clock reaches the
capture flops through its tree while the data come almost straight from
their pads, hold is the tight side. About 1 ns of ``pix_clk`` insertion
(estimate) uses up the 1.0 ns, and the repair step adds a little delay on the
18 data and control inputs. Setup has about 5 ns to spare, which also covers
the longer nets from the pixel pads below ``pix_clk`` (see Floorplan).

**Event output.** ``evt_data`` and ``evt_valid`` change on the ``core_clk``
edge at which ``evt_clk`` falls, and the board samples on the rising edge
8.5 ns later. With 7.5 ns of output delay, 8.5 - 7.5 = 1.0 ns is left for the
difference between the data and clock paths on the chip. At the slow corner a
16 mA pad takes about 4.2 ns to drive 10 pF. The 5% derate counts the data
late and the clock early, which costs about 0.42 ns, and the uncertainty
takes 0.25 ns, so about 0.33 ns remains for the launch flops and routes
(estimate). For this reason data and clock use the same pad cell, and the
launch flops sit beside the south pads with matched routes. The hold side has
about 7 ns to spare, because data change 8.5 ns after the edge that sampled
them. If sign-off shows the setup short, ``evt_clk`` can therefore be delayed
on the chip.

The data registers could launch on any ``core_clk`` edge as far as the timing
tool knows, so the hold check against ``evt_clk`` needs a multicycle
exception. Its written reason is the enable that lets the registers
change only where ``evt_clk`` falls, and the testbench asserts that
``evt_data`` and ``evt_valid`` change only then.

**Register ring.** ``ring_din`` and ``ring_load`` arrive up to 36 ns after a
``ring_clk`` edge, which leaves 44 ns of the 80 ns period. ``ring_dout`` has
80 - 40 = 40 ns, of which the 4 mA pad takes about 8.6 ns into 10 pF at the
slow corner (estimate).

Pads
----

The chip has 47 signal pads and 28 supply pads (eight core pairs and six I/O
pairs), 75 in all, in an 80-lead QFN with at most 20 on a side. The pad cell
of each port is given in *Mandrel-MFD interface*, section Pads, and the
placement order and bond table in *Mandrel-MFD integration notes*, section
Pad list.

.. list-table::
   :header-rows: 1
   :widths: 10 48 30 12

   * - Side
     - Signal pads
     - Supply pads
     - Total
   * - West
     - ``pix_clk`` (middle), ``pix_data[15:0]``, ``pix_valid``,
       ``pix_line_start``
     - 1 core VDD
     - 20
   * - South
     - ``evt_clk`` (middle), ``evt_data[7:0]``, ``evt_valid``
     - 3 core pairs, 2 I/O pairs beside the event pads
     - 20
   * - North
     - ``core_clk`` (west end), ``rst_n``, ``ready``, ``overflow``,
       ``ring_clk``, ``ring_din``, ``ring_dout``, ``ring_load``
     - 3 core pairs, 2 I/O pairs facing the notch
     - 18
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1 core pair and 1 core VSS, 2 I/O pairs facing the notch
     - 17

Floorplan
---------

The core width comes from the line buffers. Two columns of 784.48 um macros
with a 391.04 um spine between them give a core box of 1,960 um, and we keep
the box square (estimate, fixed at RTL freeze). Each side of the die adds
40 um for the core ring, the 180 um pad cell, the 70 um bond pad and the
70 um seal-ring offset, 360 um in all, so the die is about 2,680 um. The die
is set by the core, not by the pads. Between the 180 um corner cells each
side has 2,040 um, room for 25 pad cells of 80 um, and the fullest side needs
20 at a pitch of 102 um.

The northeast third of the box (x and y above 1,306.67 um, in core
coordinates from the lower-left corner) is kept free of cells, macros and
core straps, so the core is L-shaped. The L has 1,960² - 653.33² = 3.842 -
0.427 = 3.415 mm².

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 24

   * - Macro
     - Size (um)
     - Count
     - Area (mm²)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 8
     - 1.2008
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - 1
     - 0.0453
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - 0.0495
   * - Total
     -
     - 10
     - 1.2956

Utilization is counted over the L, cells plus macros, and starts at 53%.
That is 1.810 mm², of which the macros take 1.296 mm² and the standard cells
0.514 mm², or 16.6 um² per cell for 31,000 cells (estimate). The cells fill
about a quarter of the 2.119 mm² of the L outside the macros.

**Macro columns.** The line buffers stand in two columns of two facing
pairs. In a pair the lower macro is mirrored (pins up) and the upper one is
not (pins down), with a channel of 100 um between the pin edges for both
capture registers, the serializers, the BIST collars and the SRAM input delay
cells. A channel offers 784.48 x 100 = 78,448 um² for about 17,000 um² of
logic (estimate). The two pairs of a column stand back to back with 20 um
between them. A column is then 4 x 191.34 + 20 + 2 x 100 = 985.36 um tall,
and above the 40 um south band it reaches y = 1,025.36 um, 281 um below the
notch. The channels may widen to 120 um if the placed logic needs it, which
raises the columns to 1,065.36 um and still clears the notch by 241 um.

**Spine.** The window, the Gaussian bank, the normalizer and the CFAR sit in
the spine between the columns, where every pair channel opens. The spine is
391.04 um wide, 311.04 um inside the macro halos. The reciprocal-sigma table
sits at the top of the spine, pins down, level with the column tops. The
event FIFO macro is 416.64 um wide, wider than the spine, so it is always
rotated (118.78 um wide, 416.64 um tall). Rotated, it is taller than the
402.68 um between the lower and upper channel mouths, so it cannot sit
between them. We centre it at the south end of the spine, next to the event
pads, where it stands between the two lower mouths and the window logic sits
above it. The spine then offers about 0.21 mm² of placeable area. Whatever
does not fit spreads into the 281 um band above the columns, which spans the
whole core width.

**Other logic.** The encoder and the event output registers sit at the south
end of the spine and in the south band, beside the event pads. The input
capture and the FIFO write side sit along the west edge above the west
column, next to ``pix_clk`` (about y = 1,030 um if the pads are spread
evenly). The pixel pads below ``pix_clk`` face the west column, so their nets
run up to about 1 mm along the core edge. The line writer, ring bridge,
registers and BIST sequencer fill the top-left arm (1,306.67 x 653.33 um,
0.854 mm²).

.. list-table:: Macro placement (first estimate, lower-left corner of the
   placed macro in core coordinates, snapped to the grid by the flow)
   :header-rows: 1
   :widths: 46 14 14 26

   * - Instance under ``u_core``
     - x (um)
     - y (um)
     - Orientation
   * - ``u_line_buffer_0/u_sram/u_macro``
     - 0
     - 40.00
     - MX (pins up)
   * - ``u_line_buffer_1/u_sram/u_macro``
     - 0
     - 331.34
     - R0 (pins down)
   * - ``u_line_buffer_2/u_sram/u_macro``
     - 0
     - 542.68
     - MX (pins up)
   * - ``u_line_buffer_3/u_sram/u_macro``
     - 0
     - 834.02
     - R0 (pins down)
   * - ``u_line_buffer_4/u_sram/u_macro``
     - 1,175.52
     - 40.00
     - MX (pins up)
   * - ``u_line_buffer_5/u_sram/u_macro``
     - 1,175.52
     - 331.34
     - R0 (pins down)
   * - ``u_line_buffer_6/u_sram/u_macro``
     - 1,175.52
     - 542.68
     - MX (pins up)
   * - ``u_line_buffer_7/u_sram/u_macro``
     - 1,175.52
     - 834.02
     - R0 (pins down)
   * - ``u_noise_normalizer/u_sigma_table/u_sram/u_macro``
     - 861.62
     - 834.02
     - R0 (pins down)
   * - ``u_event_fifo/u_sram/u_macro``
     - 920.61
     - 40.00
     - R90 (pins east)

**Halos and blockages.** The macros keep a 40 um halo toward the spine and
toward the south band. The pin edges inside a pair channel get no halo, and
the channels get no blockage, because their logic must sit at the pins. The
20 um gaps between the backs of macros get placement blockages. A macro pin
edge always faces logic. Signals route on Metal1 to Metal5, and since the
macros block Metal1 to Metal4, Metal5 is the only layer that crosses them.

Power
-----

A core ring on TopMetal1 and TopMetal2 runs in the 40 um between the core box
and the pad cells, fed by the 16 core pads. With 10 um wide VDD and VSS rings
and 5 um between them, the pair takes 25 um of the 40 um (estimate).
TopMetal1 straps run vertically and TopMetal2 straps horizontally over the L,
and both stop at the notch boundary. Metal1 rails follow the rows. Each SRAM
gets a Metal5 grid across its Metal4 supply pins, tied up to TopMetal1. That
grid is kept sparse, because Metal5 is also the only signal layer over the
macros.

Static IR drop stays under 2.5% on each rail (30 mV at 1.2 V) at the
workload's power, fed at the pads only, with no current-density violation.
The chip is one level, so the whole budget is its own. The straps that stop
at the notch are fed from one end only, and a uniformly loaded strap fed at
one end drops four times as much as one of the same length fed at both ends.
We therefore expect the worst drop along the notch edges.

On TopMetal2 a line wider than 5 um keeps 5 um to a parallel neighbour that
runs beside it for more than 50 um (the kit's TM2.bR). The rule applies to
the rings and straps as well, and it is measured on the final layout. The GDS
contains the seal ring and fill.

Test
----

The design has full scan with four chains, balanced by flop count, so each
chain holds a quarter of the flops to within one. The chains are stitched by
placement, with ``scan_in`` and ``scan_out`` on the east pads. A full load
takes one chain length times 40 ns. Flops are swapped to scan flops before
the grid is built.

The falling-edge flops of the DDR capture go at the chain ends behind a
lockup latch. No chain ends on a synchroniser's first stage, because the
scan-out path would load the stage whose settling time the synchroniser
depends on. Clock gates are ``sg13g2_slgcp_1`` inside ``clock_gate``, with
their test enable on ``scan_en``, so every gated flop shifts.

Memory BIST runs March C- through the BIST ports of all ten macros at
``core_clk`` and reports pass or fail per macro on the ring. The sequence is
given in *Mandrel-MFD interface*, section Memory BIST. The 256x32 collar
ignores the addresses above 255 of the 512-address march.

Resets
------

``rst_n`` is asserted asynchronously and released through a ``reset_sync``
in each of the ``core_clk``, ``pix_clk`` and ``ring_clk`` domains. Both sides
of every crossing are reset together, and the write side of the input FIFO is
released only after the read side. A ring command gives a pipeline reset,
which clears the data path and leaves the ring, the configuration and the
table alone. A BIST start applies the pipeline reset first and resets the
event FIFO and line writer again when it ends. In ``test_mode`` the reset
wrappers pass ``rst_n`` straight to the flops. What each reset clears, its
minimum length and the ``ready`` timing are defined in *Mandrel-MFD
interface*, section Resets.

Sizing parameter
----------------

``GAUSSIANS`` = *N* keeps the *N* widest binomials of orders 8, 6, 4, 2 and
0, which gives *N* - 1 scales. The widest is always order 8, so the window
stays 9 lines, the horizontal reach stays 22 pixels, and neither throughput
nor latency changes with *N*. The 2-bit scale field of the event word holds
at most four scales, so *N* cannot go beyond 5.

Each Gaussian adds a horizontal binomial, a subtractor and the multipliers of
one scale, and the multipliers dominate the size. The scale gains also grow
with *N*. The largest gain is 418 (9 bits) for *N* = 3, 881 (10 bits) for
*N* = 4 and 4,974 (13 bits) for *N* = 5, so the five-Gaussian variant also
widens the gain multipliers. The cell counts for 3 and 5 are taken from trial
synthesis.

Status
------

This is the first plan. Every figure marked (estimate) is replaced by a
measured one at the first synthesis and again at RTL freeze, when the outline
is fixed. The measured values are entered in the table below and nowhere
else. The limits are the specification's and are not relaxed.

.. list-table:: Measured values
   :header-rows: 1
   :widths: 40 36 24

   * - Quantity
     - Limit or estimate
     - Measured
   * - Standard cells, ``GAUSSIANS`` = 4
     - about 31,000 (estimate)
     - to be measured
   * - Standard cells, ``GAUSSIANS`` = 3 and 5
     - from trial synthesis
     - to be measured
   * - Standard-cell area
     - 0.514 mm² (estimate)
     - to be measured
   * - Utilization over the L
     - 53% (estimate)
     - to be measured
   * - Planned SRAM input delay cells
     - about 370 (estimate)
     - to be measured
   * - Hold-buffer share of cell area
     - under 10%
     - to be measured
   * - Clock insertion delay, worst pin
     - under 3.5 ns
     - to be measured
   * - Skew over flops and SRAM clock pins
     - under 0.6 ns
     - to be measured
   * - SRAM clock pins ahead of the register tree
     - 0.2 to 0.3 ns
     - to be measured
   * - SRAM read path slack, slow corner
     - about 1.3 ns (estimate)
     - to be measured
   * - Event output setup slack, slow corner
     - about 0.33 ns (estimate)
     - to be measured
   * - ``FIGURE lines_per_s``
     - at least 45,000, 47,348 expected
     - to be measured
   * - ``FIGURE latency_cycles``
     - at most 64, about 54 expected (estimate)
     - to be measured
   * - Static IR drop, worst rail
     - under 2.5%
     - to be measured
   * - Scan chain length
     - a quarter of the flops
     - to be measured
   * - Core box and die
     - 1,960 um and 2,680 um (estimate)
     - to be measured
