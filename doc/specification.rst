Mandrel-MFD specification
=========================

Mandrel-MFD is a foreign-body detector for food X-ray inspection, built as
one flat chip in IHP SG13G2. It takes one 2,048-pixel segment of a 0.1 mm
line detector, and four chips cover the 820 mm belt of the scanner. The chip
filters every pixel at four matched scales, divides each score by the noise
expected at the local brightness, and reports the peaks that stand out from
their neighbours as 32-bit events. The core runs at 117.5 MHz and takes one
pixel per cycle.

What is seen at the pads and through the register ring, including the exact
detection arithmetic, is defined in *Mandrel-MFD interface*. This document
describes how the chip is built to meet it. Figures marked (estimate) are
still plan numbers. A measured figure names the run that made it, and the
Status section collects them.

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
     - ``GAUSSIANS`` in ``mandrel_core``, 5 after trial synthesis, 3 to 5
       allowed

We keep a single level. With 32,702 logic cells after synthesis (run 03) and
ten SRAMs we expect the chip to route flat, and a hardened core would only
add abstracts, a second power grid and a split IR-drop budget. The analog
front end of the next variant will go into the empty northeast corner of the
core as a hard macro.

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
     - Separable binomials of orders 8, 6, 4, 2 and 0, and their
       differences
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
rotation, rows that were not written since the last reset read
``PAD_VALUE``, and columns beyond a stored line's length read that line's
last pixel. No SRAM access is made for them.

**Gaussian bank.** A triangle of pairwise sums down the 9-pixel column gives
the vertical binomials of every order at once, and order 0 is the centre pixel
itself. Each Gaussian then gets a horizontal binomial of its own order, and
neighbouring Gaussians are subtracted, wider minus narrower, so that a dark
object scores positive. At each line start the horizontal delay lines are
loaded with the vertical sums of column 0. At the end of a line the window
runs 22 more columns at once, without waiting for the next line, and repeats
the vertical sums of the last column. This is the edge extension of
*Mandrel-MFD interface*, section Detection, so neither edge of a segment sees
a step.

**Noise normalizer.** The top nine bits of the widest Gaussian address the
reciprocal-sigma table, a 512x16 SRAM written by the host at calibration.
Each of the four differences is multiplied by its fixed scale gain (256,
1,446, 3,043 and 4,974 in 1/256, scale 0 first) and then by the table value,
in two multiplier stages. The host computes the table with n_0 = 0.80039,
the noise gain of the narrowest scale's kernel (order 2 minus order 0).

**Detector.** The cross-scale maximum keeps the best scale score and its
scale number. From release 1.3 it first sets the scores of disabled scales
to 0 (see Scale enable). The CFAR keeps 16 reference cells and 2 guard cells
on each side of the cell under test, and averages only cells that lie inside
the line. Its delay line is restarted at every line start. A detected pixel
becomes an event word, which goes through a 256-entry FIFO in the 256x32
SRAM to the byte serializer and the forwarded clock.

**Register ring.** Each chip holds a 32-bit shift register on ``ring_clk``.
Commands cross into ``core_clk`` and responses cross back, and the shift
register changes only by shifting or on the load edge. Each direction is a
one-bit toggle through a two-stage synchroniser beside a held word. A load
edge that finds the last command still outstanding is refused, so the
command toggle moves once per completed command and can never come back to
a value that matches an old response. A table write waits for a cycle in
which the normalizer makes no lookup.

Throughput
----------

A line of 2,048 pixels and its 24 flush columns take 2,072 core cycles. At
117.5 MHz and 45,000 lines/s a line period is 117.5e6 / 45,000 = 2,611
cycles, so the core has 539 cycles (21%) to spare per line.

The input, not the core, sets the line rate. At the full pixel rate the
detector sends 100 Mpixel/s, so a 2,048-pixel line takes 1,024 ``pix_clk``
periods. With the minimum blanking of 32 periods the line period is 1,056 x
20 ns = 21.12 us, which is 47,348 lines/s, 5.2% above the requirement. The
core needs only 2,072 x 8.5 ns = 17.6 us of each 21.12 us.

The bench's ``workload`` run sends 20 lines this way and measures exactly
47,348 lines/s (commit 6f45090). The figure comes out exact because every
target of the case sits in column 1,024, so its events are whole line
periods apart.

The flush run is what the input FIFO has to absorb. It lasts 24 x 8.5 ns =
204 ns, during which up to 20.4 pixels (about 11 pairs) of the next line can
arrive, even with no blanking at all. The FIFO holds 16 pairs. Afterwards the
core drains the backlog at 1 - 100 / 117.6 = 0.15 pixels per cycle, in about
140 cycles, so no pixel is lost.

Decision latency
----------------

A pixel's decision must reach the encoder within four line periods plus 64
core cycles of its arrival at the pads. The four line periods pay for the
vertical reach, because the centre row is four lines older than the incoming
row. The horizontal reach is 4 columns for the widest Gaussian, 2 guard cells,
16 reference cells and the 2 columns that the neighbour rule looks ahead, 24
pixels in all. At 100 Mpixel/s one pixel lasts 1.18 core cycles.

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
   * - Horizontal reach, 24 x 1.18 = 28.2, plus word completion and
       serializer position, up to 3.5
     - 31.7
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
   * - CFAR sums, threshold and compare, neighbour rule
     - 3
   * - Encoder into the FIFO
     - 1
   * - Total
     - 57.4

The bench's ``latency`` run measures 58.0 cycles (``FIGURE latency_cycles``,
commit 502b078), 0.6 above the sum, which
leaves 6.0 cycles of margin against the 64. The figure takes the shortest
encoder-to-pad delay, so it is never below the true latency to the encoder.
The margin covers a few extra register stages in the lookup path. It would not
cover a wider CFAR window, because every reference cell added on the right
adds 1.18 cycles, and six more would exceed it. The budget assumes that pixels within a line come on
every ``pix_clk`` edge and that lines are separated by at least 32 periods of
blanking. Less blanking or a gap inside a line delays later decisions by the
shortfall.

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
register placed right beside its own ``A_DOUT`` pin (see Floorplan), with no
logic in front of it. A 4:1 serializer next to it then sends 16 bits per
cycle. Only 8 x 16 bits travel from the macros to the window logic.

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
together under 0.6 ns, and hold buffers under 10% of cell area. ``make
clock-report`` reads all three per clock from the database at every corner.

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

The stock tree builder makes the tree, with leaf clusters of at most 8 sinks
because the kit's fanout limit of 8 binds clock nets too. It balances each
clock gate's subtree on its own, so the branches of one clock first land up
to 0.8 ns apart at the slow corner. The flow's balancing step after it delays each
branch at its root with plain buffers (``sg13g2_buf_2``), so that the delay
tracks the tree from corner to corner, until the branch meets the latest
branch of its clock. The SRAM clock pins are aimed 0.25 ns ahead of the
registers, and the ``A1`` inputs of the two clock muxes are aimed so that the
``shift`` branches land at the core insertion.

Clock nets are routed at the default width and spacing. The tree builder
would give the upper half of each tree's levels double spacing, but with
that rule on 232 nets (run 21's tree) every global route that still met
congestion dropped the rule one net at a time (GRT-0273) and maze-routed
again after each, so the routes of runs 20 and 21 did not finish. The tree
is therefore built with ``-apply_ndr none``. A trunk with
wide spacing is not built, and the clock wires' coupling is carried by
extraction like any other net's.

The tree builder starts each tree at the centre of its sinks and leaves the
wire from the clock pad to the roots to its net repair. In run 31 that repair
put two repeaters near the ``core_clk`` pad and left one net of about 2 mm
(0.42 pF) to the roots, with a 0.74 ns slew at its end: 1.04 ns from the pad
to the roots, which every branch carries once the branches are balanced. The
flow (``clock_trunk.tcl``, right after the tree builder) takes those
repeaters out and lays ``sg13g2_buf_16`` cells on the line from the pad's
output to the centre of the roots, one every 600 um or less of Manhattan
distance. On trial 34t's tree, at the slow corner on the placement estimate
without derates, the ``core_clk`` root's output came at 1.403 ns with that
spacing, 1.462 ns at 350 um, 1.431 ns at 800 um, 1.557 ns at 1,200 um and
2.307 ns with no buffer. A trunk shorter than two spacings keeps the pad's
own drive. Sinks that the tree builder leaves on long wires, and routed
leaf nets whose sinks see too much slew, get an ``sg13g2_buf_8`` of their
own by their sinks.

The tree builder also lays its buffers out by the sinks' geometry, without
regard to the macros, and the legaliser puts each on a free row, which can
lie on the far side of a macro from its loads. In run 35 the leaf buffers of the line writer's write-gate tree stood so
above line buffer 3, while their write-data flops sit in the channel below
it. The routes round the macro's end, which the ECO then ended with sink
buffers, put 20 of those flops up to 0.25 ns above the register mean and
set the skew at 0.530 ns. The flow (``clock_sides.tcl``, before the trunks)
therefore moves each tree buffer whose every load lies behind a macro (the
way round the macro's nearer end adds over 100 um) to the centre of its
loads, where the buffer's input comes from another buffer, so that the way
round lies once on the net above, which its loads share. A flop that lies
behind a macro from its leaf, on a net whose other loads do not, moves to
a leaf of the same gate or pad and clock sense on its own side, within
150 um. On run 35's placement this moved 7 buffers and 4 flops; trial 37t
then routed no clock net that needed a sink buffer (run 35: 7), and the
``core_clk`` skew at the slow corner came to 0.381 ns in ``func`` and 0.437
ns in ``shift`` (run 35: 0.530 ns in both).

Balanced on estimated wires, the tree does not stay balanced once it is
routed. In run 12 the estimate at the clock-tree stage put the latest branch
at 3.49 ns, while the extracted routed tree reached at most 3.20 ns, and the
largest gated branch (the normalizer's 384 partial products) came out 0.5 ns
ahead of the others, because its long subtree wires were estimated too slow.
Skew was then 0.836 ns at the slow corner. The ECO therefore runs the same
balancing again on the extracted tree, inside the incremental global route,
so that its delay buffers are routed with the other changed nets (runs 13
and 15). It does so once, because balancing a second time on top of it only
raised the whole tree.

The global router takes some clock nets far round their pins. In run 23 the
trunk from the ``core_clk`` pad's repeaters to the roots of the register
tree and of the clock gates' tree ran 2,383 um for a half perimeter of
1,089 um. The ECO's balancing measured every gated branch behind it late
and delayed the register tree by ten buffers at its root, which split the
trunk; the trunk's new route was short, and the register tree arrived 0.9
ns after the gated branches. Routing the detoured clock nets again before
the balancing (run 25) brought the trunk back as far round as before. So
on the routed tree a delay goes in below the root buffer or gate of its
branch, on the branch's own net, and the net that the root shares with
other branches keeps its pins and its route; the placement estimate lies
under the extraction for the nets that the balancing makes. The routed
balancing only adds buffers, leaves the muxes' ``A1`` pins where they are,
and aims a register branch that captures setup misses up to 0.3 ns later
than the others, where the paths that its flops launch keep 0.1 ns of
slack.

.. list-table:: Clock tree, routed and extracted (run 37, ``make clocks``, ``func``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion, worst flop or SRAM pin (limit 3.5 ns)
     - 2.741 ns
     - 1.793 ns
     - 1.264 ns
   * - ``core_clk`` skew over flops and SRAM pins (limit 0.6 ns)
     - 0.381 ns
     - 0.265 ns
     - 0.207 ns
   * - SRAM clock pins ahead of the register mean (aim 0.2 to 0.3 ns)
     - 0.250 ns
     - 0.164 ns
     - 0.106 ns
   * - Hold buffers and planned delay cells, share of cell area (limit 10%)
     - 2.83%
     -
     -

In ``shift`` the ``pix_clk`` and ``ring_clk`` flops land at 2.637 to 2.797
ns and 2.591 to 2.627 ns at the slow corner, against the core tree's 2.444
to 2.741 ns in ``func``; the ``core_clk`` skew in ``shift``, over all of
them, is 0.437 ns. Run 15, the first routed tree, read 3.410 ns and 0.572 ns at the
slow corner. The SRAM pins lead by less than 0.2 ns at the typical and fast
corners, because the lead is set at the slow corner and shrinks with the
delays at the faster corners.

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
negative setup in the kit's Liberty, so the long bus has setup room. Each
BIST collar drives ``A_BIST_DIN`` from one pattern flop, whose delay sits
before the fan-out to every data bit. ``A_BM`` and ``A_BIST_BM`` are tied
high, and ``A_DLY`` is tied to 1 as the datasheet recommends. A tied input
needs no delay.

The count follows from this. Each line buffer has 9 address and 3 control
inputs (96 in all), the write bus 64, the table 28 and the FIFO 43 (8
address, 3 control and 32 data), which is 231 cells for the functional ports.
The BIST ports add their address and control inputs (12 per macro, 11 on the
FIFO) and one pattern bit per macro, 129 in all. That makes 360 cells, which
is what run 04 places. At the first clock tree they take 0.85% of the cell
area, and the clock report counts them as hold buffers.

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
edge at which ``evt_clk`` falls, and the board samples on the rising edge 8.5
ns later. With 7.5 ns of output delay, 8.5 - 7.5 = 1.0 ns is left for the
difference between the data and clock paths on the chip. At the slow corner a
16 mA pad takes about 4.2 ns to drive 10 pF. The 5% derate counts the data
late and the clock early, which costs about 0.42 ns, and the uncertainty takes
0.25 ns, so about 0.33 ns remains for the launch flops and routes (estimate).
For this reason data and clock use the same pad cell and the same drive. The
launch flops and the ``evt_clk`` divider stand at the south end of the spine,
60 to 900 um from their pads, since the core's south edge above the pads is
taken by the two lower line-buffer macros and the event FIFO. Each event pad
gets its own ``sg13g2_buf_8`` beside its register, and each register's other
loads (its own logic and the scan chain's next flop) hang behind one
``sg13g2_buf_4`` beside it, so that the pad's drive is the only load on the
launching flop. The hold side has about 7 ns to spare, because data change
8.5 ns after the edge that sampled them (6.4 ns at sign-off in run 19). Run
19 showed the setup short: ``evt_valid`` arrived 0.318 ns too late at the
board, with its pad 485 um from its register against 33 um for ``evt_clk``,
and a scan input 234 um away on its register. ``evt_clk`` is therefore
delayed on the chip by eight ``sg13g2_buf_2`` ahead of its drive, about 0.8
ns at the slow corner, which the hold side pays.

The data registers could launch on any ``core_clk`` edge as far as the timing
tool knows, so the hold check against ``evt_clk`` needs a multicycle
exception. Its written reason is the enable that lets the registers
change only where ``evt_clk`` falls, and the testbench asserts that
``evt_data`` and ``evt_valid`` change only then.

**Register ring.** ``ring_din`` and ``ring_load`` arrive up to 36 ns after a
``ring_clk`` edge, which leaves 44 ns of the 80 ns period. ``ring_dout`` has
80 - 40 = 40 ns, of which the 4 mA pad takes about 8.6 ns into 10 pF at the
slow corner (estimate).

**Status outputs.** ``ready`` and ``overflow`` are levels with no timing
relation to a board clock, as *Mandrel-MFD interface*, section Pads, states.
The ``func`` constraints therefore give them no output delay. They only bound
the path from their core registers to the pads, and check no hold.

**Tester ports in shift.** The tester drives every input between 2 and 10 ns
after the rising ``core_clk`` edge at the pins, and it strobes every output
4 ns before the next rising edge, with the 40 ns period. An output launched
by a rising-edge flop thus has 40 - 4 = 36 ns. Chain 3 ends on a
falling-edge flop of the pixel capture (see Test), which launches 20 ns into
the period and leaves 16 ns for the 4 mA pad into 10 pF, about 7 ns more than
the pad needs (estimate).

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

The core box follows from the utilization. In run 04 the standard cells take
606,400 um² (repair buffers included) and the macros 1,295,617 um², 1.902 mm²
together. At 53% that needs an L of 3.589 mm², and since the L is eight
ninths of the box, the box would be 2,009 um on a side. We use a square core
box of 2,000 um, which gives 53.5% over the L (run 04). The outline is fixed
at RTL freeze.

Each side of the die adds the 70 um seal-ring offset, the 70 um bond pad, the
180 um pad cell and 40 um for the core ring. That is 360 um, which we round up
to 362.88 um, a whole number of sites (0.48 um) and rows (3.78 um), so that
the core box starts on the cell grid. The die is then 2,000 + 2 x 362.88 =
2,725.76 um square, and it is set by the core, not by the pads. Between the
180 um corner cells each side has 2,085.76 um, room for 26 pad cells of 80 um,
and the fullest side needs 20 at a pitch of 104.3 um.

The northeast third of the box (x and y above 1,333.33 um, in core
coordinates from the lower-left corner) is kept free of cells, macros and
core straps, so the core is L-shaped. The flow snaps the notch edges to the
site and row grid, at x = 1,332.96 um and y = 1,334.34 um. The L has 2,000² -
666.67² = 4.000 - 0.444 = 3.556 mm², and the flow counts 3,554,311 um² on its
snapped outline (run 04).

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

The standard cells fill about 27% of the 2.259 mm² of the L outside the
macros, and the rest is left for halos, channels and routing.

**Macro columns.** The line buffers stand in two columns of two facing pairs,
both on the south edge of the core, the west column 19.68 um from the core's
west edge and the east one 19.68 um from its east edge. The macros block
Metal2 to Metal4, so the strip between a column and the core edge is kept
clear of cells in global placement as a vertical routing channel for the pads
beside the columns and for nets that pass round a column's top. Its blockage
is soft, because the tree builder merges each group of touching hard blockages
and macros into its bounding box, and a hard strip would have closed the pair
channels to clock buffers. With the columns flush with the edges, global
routing overflowed in the pad ring beside them (run 09). In a pair the lower
macro is mirrored (pins up) and the upper one is not (pins down). The channel
between the pin edges is 110 um, which comes to 111.06 um once the upper macro
is snapped to a row. It holds both capture registers, the serializers, the
BIST collars and the SRAM input delay cells. A channel offers 784.48 x 111.06
= 87,124 um² for about 17,000 um² of logic (estimate). The two pairs of a
column stand back to back, 20.34 um apart. A column is then 4 x 191.34 + 20.34
+ 2 x 111.06 = 1,007.82 um tall, and it clears the notch by about 326 um.

**Capture registers.** The 512 capture registers are placed by script after
global placement and before detailed placement, each right beside its own
``A_DOUT`` pin on the channel side of its macro. The pins stand 11.2 um apart
and a capture flop is 16.8 um wide, so even and odd bits take alternate rows
of the channel. Detailed placement then only legalizes them where they are
put. The placement check in CI fails if any capture register lies outside
its pair channel.

**Spine.** Between the columns the spine is 391.04 um wide, 311.04 um inside
the macro halos, and its mouth above the column tops is left open. Beside the
column tops the reciprocal-sigma table would leave the spine two passages of
77 um for every net between the south end of the spine and the datapath
above, since Metal2 and Metal4 cannot cross a macro, and the top row of
macros is where global routing overflowed in runs 09 and 11. Centred on the
column tops above the spine (up to run 31) it left the same two passages: in
run 31 the binomial column's adder was placed split round it, its last gates
south of the macro and its stage registers north of it (0.46 to 0.50 pF
between them before the ECO), and a net of the register tree ran round it on
0.67 pF and came 1.2 ns late. The table therefore stands at the east end of
the band between the column tops and the notch, turned with its pins to the
west toward the band's logic (236.80 um tall, 191.34 um wide, 20 um from the
core's east edge). Its keep-outs stay 10 um clear of the east column's and of
the notch, because the tree builder merges touching hard blockages into one
box and would close the band to clock buffers. The event FIFO
macro is 416.64 um wide and would need 496.64 um with its halos, so it stands
rotated (118.78 um wide, 416.64 um tall) with its pins to the west, toward the
encoder and the event pads. It is centred at the south end of the spine on the
south edge of the core, and it leaves passages of about 56 um on either side
to the mouths of the two lower pair channels. The spine then offers about 0.22
mm² of placeable area.

**Datapath.** At 53.5% the window, the Gaussian bank, the normalizer and the
CFAR do not fit in the spine. In run 04 they fill the top-left arm and the
band between the column tops and the notch, and only part of them stays in
the spine (see the placement picture of run 04). The capture registers,
serializers and BIST collars stay in their pair channels, so only the 8 x 16
bits of the serializers travel up to the datapath.

**Other logic.** The encoder, the event output registers and the
``evt_clk`` divider sit at the south end of the spine around the FIFO, the
part of the core nearest the event pads (see Port timing). The input capture
and the FIFO write side sit along the west edge above the west column, next
to ``pix_clk`` (about y = 1,052 um, with the west pads spread evenly). The
pixel pads below ``pix_clk`` face the west column, so their nets run up to
about 1 mm along the core edge. The line writer, ring bridge, registers and
BIST sequencer share the top-left arm (1,333.33 x 666.67 um, 0.889 mm²) with
the datapath.

.. list-table:: Macro placement (run 10, the table from trial 34t; lower-left
   corner of the placed macro in core coordinates)
   :header-rows: 1
   :widths: 46 14 14 26

   * - Instance under ``u_core``
     - x (um)
     - y (um)
     - Orientation
   * - ``u_line_buffer_0/u_sram/u_macro``
     - 19.68
     - 0
     - MX (pins up)
   * - ``u_line_buffer_1/u_sram/u_macro``
     - 19.68
     - 302.40
     - R0 (pins down)
   * - ``u_line_buffer_2/u_sram/u_macro``
     - 19.68
     - 514.08
     - MX (pins up)
   * - ``u_line_buffer_3/u_sram/u_macro``
     - 19.68
     - 816.48
     - R0 (pins down)
   * - ``u_line_buffer_4/u_sram/u_macro``
     - 1,195.20
     - 0
     - MX (pins up)
   * - ``u_line_buffer_5/u_sram/u_macro``
     - 1,195.20
     - 302.40
     - R0 (pins down)
   * - ``u_line_buffer_6/u_sram/u_macro``
     - 1,195.20
     - 514.08
     - MX (pins up)
   * - ``u_line_buffer_7/u_sram/u_macro``
     - 1,195.20
     - 816.48
     - R0 (pins down)
   * - ``u_noise_normalizer/u_sigma_table/u_sram/u_macro``
     - 1,788.00
     - 1,058.40
     - R270 (pins west)
   * - ``u_event_fifo/u_sram/u_macro``
     - 939.84
     - 0
     - R270 (pins west)

**Halos and blockages.** The macros keep a 40 um halo toward the spine and
above the column tops. The FIFO keeps one on every side that faces logic,
and the table one on its pin edge; soft keep-outs hold the placer out of the
strips between the table and the column top, the notch and the core's edge. The columns and the FIFO stand on the south edge of the
core, so nothing is placed below them. The pin edges inside a pair channel
get no halo, and the channels get no blockage, because their logic must sit
at the pins. The 20.34 um gaps between the backs of macros get placement
blockages. A macro pin edge always faces logic. Signals route on Metal1 to
Metal5, and since the macros block Metal1 to Metal4, Metal5 is the only layer
that crosses them.

Power
-----

A core ring on TopMetal1 and TopMetal2 runs in the 42.88 um between the core
box and the pad cells, fed by the 16 core pads. The VDD and VSS rings are
10 um wide, 6 um apart and 4 um from the core, so they take 30 um of it.
TopMetal1 straps run vertically and TopMetal2 straps horizontally over the L,
4 um wide at a pitch of 75.6 um, and both stop at the notch boundary. Metal1
rails follow the rows. Each SRAM gets a Metal5 grid (2 um at a 20 um pitch)
across its Metal4 supply pins, tied up to TopMetal1. That grid is kept
sparse, because Metal5 is also the only signal layer over the macros. The
rotated FIFO has its Metal4 strips parallel to Metal5, so they are tied
straight to the TopMetal1 straps.

Static IR drop stays under 2.5% on each rail (30 mV at 1.2 V) at the
workload's power, fed at the pads only, with no current-density violation.
The chip is one level, so the whole budget is its own. The straps that stop
at the notch are fed from one end only, and a uniformly loaded strap fed at
one end drops four times as much as one of the same length fed at both ends.
We therefore expect the worst drop along the notch edges.

On TopMetal2 a line wider than 5 um keeps 5 um to a parallel neighbour that
runs beside it for more than 50 um (the kit's TM2.bR). The rule applies to
the rings as well, which is why they stand 6 um apart, while the 4 um straps
are too narrow for it. ``make tm2`` measures it on the final GDS, and ``make
em`` checks the current density of the grid. The GDS contains the seal ring
and fill.

Fill stays out of the pad cells, the pad ring's fillers and corners and the
SRAM outlines, which sign-off reads as black boxes, on every layer but one.
Metal5 over the SRAMs takes the kit's fill, because the macros draw nothing
above Metal4 and the grid alone covers 19% of them there, so an 800 um
window over the west column would fall to 25.4% against the 25% minimum.
The Activ and GatPoly tiles cross two GatPoly bars over each Activ square,
which gave 40.7% and 19.6% on run 15's layout against minimums of 35% and
15%. ``make fill`` counts fill shapes inside those outlines on the final GDS.

Test
----

The design has full scan with four chains, balanced by flop count, with
``scan_in`` and ``scan_out`` on the east pads. Flops are swapped to scan
flops before the grid is built, and the chains are stitched by location
after global placement. In run 04 the four chains hold 1,179 to 1,180 of the
4,718 scan flops, so a full load takes 1,180 x 40 ns = 47.2 us.

A chain that changes clock domain does so through a lockup latch. Run 04 has
two, from the ring domain into the core domain in chain 0 and from the core
domain into the pixel domain in chain 3. The 18 falling-edge flops of the DDR
capture come last in chain 3, after the pixel domain's rising-edge flops.
They need no latch, because they capture half a period after the flop in
front of them launches. No chain ends on a synchroniser's first stage,
because the scan-out path would load the stage whose settling time the
synchroniser depends on. Clock gates are ``sg13g2_slgcp_1`` inside
``clock_gate``, with their test enable on ``scan_en``, so every gated flop
shifts. ``make scan-shift`` simulates a shift through every chain of the
placed netlist.

Memory BIST runs March C- through the BIST ports of all ten macros at
``core_clk`` and reports pass or fail per macro on the ring. The sequence is
given in *Mandrel-MFD interface*, section Memory BIST. The 256x32 collar
ignores the addresses above 255 of the 512-address march.

Each collar checks the read word against the solid background in two steps.
It registers a mismatch flag per byte first, and its fail flag follows a
cycle later. A collar that compared all 64 bits of ``A_DOUT`` into the fail
flag in the cycle of the 6.6 ns read missed setup by 2.01 ns in run 02.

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

In test mode the tester drives ``rst_n`` as it drives every other input,
changing it between 2 and 10 ns after a rising edge of ``core_clk`` at the
pins. The ``shift`` constraints
time exactly that: release against the next edge as recovery, and against
the same edge as removal, which every flop reset by ``rst_n`` must meet once
the clock tree is built. The flow repairs removal and hold under those
constraints as well as under ``func``, since the ``func`` constraints keep
the synchronisers in the path and show neither.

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
widens the gain multipliers.

Run 03 compares the same sources synthesised for three, four and five
Gaussians (the four from run 01), with the cells counted as the sign-off size
check does, without buffers, pads and macros. The fourth Gaussian adds 3,690
cells and the fifth 4,727. Five Gaussians come nearest to the planned 31,000,
so the chip has ``GAUSSIANS`` = 5, with Gaussians of orders 8, 6, 4, 2 and 0
and four scales. Scale 0 is order 2 minus order 0, and scale 3 is order 8
minus order 6.

.. list-table:: Logic cells after synthesis (run 03)
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``GAUSSIANS``
     - Scales
     - Logic cells
     - Distance from 31,000
   * - 3
     - 2
     - 24,285
     - 6,715
   * - 4
     - 3
     - 27,975
     - 3,025
   * - 5
     - 4
     - 32,702
     - 1,702

Scale enable
------------

Release 1.3 adds ``SCALE_ENABLE`` at ring address 0x000E, which lets the host
leave scales out of the cross-scale maximum without rewriting the
reciprocal-sigma table. Its behaviour at the ring and in the detection
arithmetic is defined in *Mandrel-MFD interface*, sections Detection,
Registers and Where requests meet. Release 1.2 is signed off and its RTL,
bench, cases and design file stay frozen. The change is therefore made as an
ECO on release 1.2's routed database. Because the chip has not been taped
out, the ECO may add cells on the base layers, but no cell of release 1.2
moves.

Three modules change:

* ``control_registers`` holds the register (``scale_enable_reg``, one bit
  per scale, set to all ones by ``rst_n``), decodes writes to 0x000E and
  returns the register on reads, with the upper bits at 0. The pipeline
  reset does not reach it.
* ``noise_normalizer`` holds the active copy (``score_enable``), which all
  columns of a line use. It loads from the register when the tags of the
  normalizer's last stage show a valid first column, which is the edge at
  which the score registers take column 0.
* ``scale_max`` replaces the score of each disabled scale by 0 ahead of its
  comparisons. The gates sit between the score registers and the
  ``best_score`` and ``best_scale`` registers, one gate level inside that
  stage, and the latency does not change.

The active copy must not load from the score registers' own line-start tag
(``score_first``). That tag is registered on the same edge as column 0's
scores. The copy would then change one edge late, and column 0 of each line
would be decided with the previous line's value. A defect in column 0 could
then make an event at a disabled scale and also enter column 18's left CFAR
sum.

The plan estimated 60 to 80 cells before scan, hold and repair buffers. The
ECO script adds 99, because the synthesised load enables and read
multiplexing take more gates than the estimate allowed.

.. list-table:: Cells added by the functional ECO
   :header-rows: 1
   :widths: 70 15 15

   * - Part
     - Estimate
     - ECO script
   * - Register and active-copy flops, as scan flops
     - 8
     - 8
   * - Their write decode, data inversion and load enables, from the
       synthesised patched netlist
     - about 15 (decode) and 8 (enables)
     - 39
   * - Mask gates on the four 8-bit scores
     - 32
     - 32
   * - Read-back of 0x000E into the response register
     - with the decode
     - 20
   * - Total, before hold and repair buffers
     - 60 to 80
     - 99

**Build.** The RTL and bench changes are a patch in ``eco/``, which make
applies to a copy of the sources under ``build/``. Make also writes a design
file for the patched copy, so that the released ``design.json`` stays as it
is. The bench keeps its twelve runs, and the new test joins one of them. The
reference model and the case generator take the register, with 0xF as the
default, and the released cases regenerate byte for byte. A new generated
case, ``tests/cases/scale_enable``, covers the masks 0xF, 0xE, 0x7 and 0x0,
the later ones written in traffic, with a target at column 0 of the first
line that uses each new value. The bench then compares each event of a
masked line with the model.

The patched copy is synthesised as usual, and the ECO script
(``flow/scripts/eco_function.tcl``) then works on release 1.2's final
database in these steps:

#. The eight new registers come with their fan-in cones from the
   synthesised patched netlist (``flow/scripts/eco_cones.py``). A cone ends
   at registers, macros and pads, which are found in the database by name,
   and synthesis's buffers are taken as wires.
#. The changed registers keep their cells, and new gates are spliced onto
   their nets, so that no cell of release 1.2 is removed. Their cones in the
   patched netlist hold 292 cells for bits 3:0 of the response register and
   207 for the cross-scale maximum, and copying them would have replaced as
   many released cells. Each score bit
   gets a gate that passes it while its scale's active enable is set, and
   every load of the bit except the next scan flop moves behind that gate.
   The read-back ORs the register into bits 3:0 of the ring bridge's
   response register (``response_hold_reg``). This is exact, because the
   response register loads 0 for an unmapped address, and 0x000E was
   unmapped in release 1.2. The OR is enabled by the same condition as that
   load: primed, a read, address 0x000E, and either the command executes or
   a table write completes.
#. The new cells start at the centre of the cells that they connect to and
   are legalised in free rows, with every cell of release 1.2 locked.
#. The eight new flops become scan flops, two in each chain, stitched at the
   link between two rising-edge ``core_clk`` flops nearest to them. Chain 3
   ends in the pixel side's falling-edge flops, which stay last. The chains
   then hold 1,225 and 1,226 flops (4,902 in all) and stay within one flop
   of each other.
#. The new flops hang on existing leaves of the ``core_clk`` tree that have
   room under the fanout limit of 8. Of the 20 nearest such leaves, a flop
   takes the one whose registers see the clock closest to the mean of the
   register tree on release 1.2's extraction, so that the skew stays as it
   was. The tree is not rebuilt or balanced again.
#. Only the changed nets are routed again, followed by the antenna rounds
   of the main flow.

One repair round of the main flow's ECO (``flow/scripts/eco.tcl``) follows
on the extraction of the result, without clock balancing. Every cell of
release 1.2 keeps its place there too. A released cell that the repair makes
wider keeps its new size only where the row beside it is free, and gets its
old size back otherwise. Fill, the final report, the GDS with seal ring and
fill, and the hand-off views then follow as for release 1.2.

**Sign-off.** The ECO has its own sign-off configuration,
``mandrel_chip_eco1``, with the same locked limits. Its ``design`` is the
patched copy's design file, so the bench, gate simulation, coverage, mutants
and the ``rtl`` comparison all run on the patched design. Its
``files.synth`` is the synthesised patched copy, which ``equiv`` compares
with the layout. ``equiv`` therefore shows only that the layout matches the
patched RTL, and the bench with the new case shows that the patch does what
the interface says. The ``[frozen]`` table starts from release 1.2's final
database and keeps ``placement``, ``pins``, ``pin_order``, ``outline``,
``ports`` and ``clock_tree``. The new flops, and any cell that the ECO
removes, are listed under ``except`` by name with the reason. ``make
final-check`` and the scan shift simulation run on the ECO's database too.

Spare cells
-----------

Releases 1.2 and 1.3 carry no spare cells, so any later change to their
logic would need new base layers. Release 1.4 adds clusters of tied-off
spare cells to release 1.3's final database, as a second ECO on it, and
from release 1.4 on its base layers (every cell and its place, fill cells
included) are what a later fix keeps. Such a fix rewires spares in Metal1
to Metal5 and vias only (*Mandrel-MFD integration notes*, section Spare
cells and metal-only fixes). The function does not change, and no cell of
release 1.3 moves.

**Cluster.** Each cluster holds 16 logic cells and their ties, 22 cells and
313.9 um\ :sup:`2`. The mix follows the cells that the scale enable needed
(8 flops, 32 two-input masks, 20 read-back gates and 39 cone cells) and the
common cell types of the synthesised netlist.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Inputs tied
   * - ``sg13g2_sdfrbp_1``
     - 2
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` low, ``RESET_B`` high
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - all low
   * - ``sg13g2_buf_2``, ``sg13g2_nand2b_1``, ``sg13g2_nor2b_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - all low
   * - ``sg13g2_tielo``
     - 5
     - each drives at most 8 of the 38 low inputs
   * - ``sg13g2_tiehi``
     - 1
     - drives the two resets

Every spare output stays open. The spare flops are not in the scan chains,
since they hold no state of the function, and not on the clock tree, so the
tree, its skew and its power stay as released. Every spare cell and tie net
is named with the prefix ``spare_`` (``spare_c07_nand2_1_0``,
``spare_c07_low_3``), and the spare cells are fixed and ``dont_touch``.

**Sites.** The L's standard-cell area is 3,554,311 - 1,295,617 =
2,258,694 um\ :sup:`2`. A cluster reaches the cells within 150 um of its
centre, and a cover of the L at that reach needs at least about 2,258,694
/ 58,000 = 39 clusters on a hexagonal pattern, more along its edges and
round the macros. The four pair channels (784 by 111 um) are closed by
macros on three sides and the core edge on the fourth, so each gets three
clusters of its own, one in the middle of each third, and a channel cell
never needs a spare from another channel. The site script
(``flow/scripts/spare_sites.py``) then covers the rest of the L by greedy
set cover: each new cluster goes to the candidate site (one cell of each
20 um square) that brings the most still uncovered cells within 140 um,
10 um inside the limit. Clusters that others cover in full are then
dropped. A cluster that is nearest to more than 2.5 times the mean number of
registers gets a second one at those registers' centre. The resulting clusters stand about 200 um apart.

A cluster takes free sites only: no cell, hard blockage (the notch, the
macro halos and the gaps between macro backs) or Metal1 signal wire of
release 1.3 lies in them, so its cells short no released wire. Each tie
and the cells that it feeds go into one free stretch of a row where one
is near. The fill cells give way and are inserted again around the
clusters. The 20 um core-edge strips beside the two columns are soft
keep-outs, which only hold the global placer off, and release 1.3 has 46
repair and hold cells in them. Where no other site brings such a cell
within reach, a cluster stands in the strip. The strips are 36 sites wide,
narrower than a scan flop (38 sites), so that cluster takes its flops from
the nearest wider rows.

.. list-table:: Spare set (trial 39t, on run 38's release 1.3)
   :header-rows: 1
   :widths: 50 25 25

   * - Clusters
     - Plan
     - Site list
   * - In the pair channels
     - 12
     - 12
   * - Cover of the rest of the L
     - about 56 on a 200 um grid
     - 62
   * - For cells left beyond reach, in a core-edge strip, for dense
       registers
     - a few
     - 3, 1 and 1
   * - Total
     - 65 to 70
     - 79
   * - Cells, of them spare flops
     - about 1,450, 130 to 140
     - 1,738, 158
   * - Area, share of release 1.3's 740,928 um\ :sup:`2`
     - about 21,000 um\ :sup:`2`, 2.8%
     - 24,798 um\ :sup:`2`, 3.35%
   * - Tie nets
     - about 400
     - 474
   * - Largest distance from a standard cell to its nearest cluster
       (``make spares``, from the cell's centre to the centre of the
       cluster's bounding box)
     - at most 150 um
     - 141.5 um (mean 71.0 um)
   * - Clusters whose centre lies in each pair channel
     - at least 3
     - 5, 5, 4 and 5

The plan's count assumed a plain grid. The cover of the L's edges (the
band above the columns, the arm's west edge, the strips and the cells
round the FIFO) takes more clusters than its area suggests.

**Sign-off.** The ECO has its own configuration, ``mandrel_chip_eco2``,
with the same locked limits. Its ``design`` and ``files.synth`` are release
1.3's. Its ``[frozen]`` table starts from release 1.3's final database and
keeps ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports``,
``clock_tree`` and ``netlist``, with the spare cells and their tie nets
excepted by their prefix. Its goals bound the cells added by 80 clusters
and the nets routed again by twice their tie nets, and allow no cell to
move, go or change its size. Sign-off's clock and crossing checks skip
tied clock pins, and every spare input is driven, so sign-off needs no
entry for the spares. The project's clock report, floorplan check and scan
shift simulation leave out a scan flop whose clock pin and scan enable are
both driven by a tie cell, found by connection, and fail if such a flop
has an input that is not tied or an output that drives anything. ``make
spares`` measures the spare set on the final database.

Saturating error counters
-------------------------

Release 1.5 makes five error counters saturate. Up to release 1.4,
``DROPPED``, ``SHORT_LINES``, ``LONG_LINES``, ``CUT_LINES`` and
``EVENTS_LOST`` wrap modulo 65,536, so a host that reads them less often
than once in 65,536 faults can take a large loss for a small one, or for
none. From release 1.5 each of them counts as before up to 0xFFFF and then
holds 0xFFFF until the reset that clears it in release 1.4, so a read of
0xFFFF tells the host that the count has run out. ``LINES`` and ``EVENTS``
keep wrapping, because the host takes rates from the difference of two
reads.
What the host sees is defined in *Mandrel-MFD interface*, sections
Registers and Where requests meet. The registers, their addresses, reset
values and read paths, and every event stay as in release 1.4. No status
bit for saturation is added, since a new read path would take more spare
cells than the change itself.

Release 1.4's base layers are fixed (see Spare cells), so the change is
made in metal only on release 1.4's final database, with its spare cells.

**Rule.** On each edge of its clock, each of the five counters takes:

* 0 while its clearing reset is applied, whatever else comes in that cycle
* its count plus 1 on a fault, while the count is not 0xFFFF
* its own count otherwise

.. list-table:: Counters that saturate from release 1.5
   :header-rows: 1
   :widths: 17 27 11 27 18

   * - Register
     - Module and flops
     - Clock
     - Fault (release 1.4's increment condition)
     - Cleared by
   * - ``DROPPED`` (0x0009)
     - ``pixel_capture``, ``dropped_count_reg`` and its Gray-coded copy
       ``dropped_gray_reg``
     - ``pix_clk``
     - ``drop``, a valid pair that the input FIFO does not take
     - ``rst_n``
   * - ``SHORT_LINES`` (0x0007)
     - ``line_writer``, ``short_lines``
     - ``core_clk``
     - a line start taken while a line is active
     - ``rst_n`` or a pipeline reset
   * - ``LONG_LINES`` (0x0008)
     - ``line_writer``, ``long_lines``
     - ``core_clk``
     - a pixel other than a line start taken after a full line, while
       ``long_counted`` is low
     - ``rst_n`` or a pipeline reset
   * - ``CUT_LINES`` (0x000D)
     - ``line_writer``, ``cut_lines``
     - ``core_clk``
     - ``slot_update`` with ``centre_cut``
     - ``rst_n`` or a pipeline reset
   * - ``EVENTS_LOST`` (0x000A)
     - ``event_fifo``, ``events_lost``
     - ``core_clk``
     - ``drop``, an event write at a full FIFO
     - ``rst_n`` or a pipeline reset

The term "the count is not 0xFFFF" gates only the counter's own flops.
Two counters share their branch with other state. ``LINES`` counts in the
same branch as ``SHORT_LINES``, and ``long_counted`` is set in the same
branch as ``LONG_LINES``. Both must behave as released, so the term goes
on the counter's enable and not into the branch condition. A patch that
gated the branch would stop ``LINES`` at a saturated ``SHORT_LINES`` and
keep ``long_counted`` low at a saturated ``LONG_LINES``. The metal fix does
neither, and ``equiv`` would fail in the state with ``long_lines`` at
0xFFFF, the line full, ``long_counted`` low and a pixel other than a line
start taken (review case M4). The fault itself is handled as before. A
dropped event still sets ``event_overflow``, and a pair lost to a full
input FIFO still sets ``input_overflow``.

For ``DROPPED`` the same condition also holds the Gray-coded copy. The
copy still changes by at most one bit per ``pix_clk`` edge, and at
saturation it holds 0x8000, the Gray code of 0xFFFF. The two-stage
synchroniser and the decoder in ``control_registers`` therefore see
nothing new, and the crossing into the core domain is release 1.4's.

**Where the term goes.** In the routed chip the five counters' flops sit
together near the register ring, at x = 1,380 to 1,700 um and y = 1,420
to 1,590 um. The increment conditions of ``DROPPED`` and the three line
counters are formed 550 to 800 um to the west (x = 820 to 1,060 um), where
the capture and line-writer logic sits, and reach the counters through
buffers. The all-ones detect of each counter is therefore built beside its
flops, and its result travels west to the condition, repeated by a pair
of spare ``inv_2`` on the way. The ``inv_2`` has the largest input gate of
the spare set (0.48 um2, against 0.24 um2 for a NAND input and 0.18 um2 for
an inverted input), so a long wire into it breaks the antenna rule last.

The term goes into the earliest-arriving input of each condition, at the
pins of that counter's own logic only, as the table shows. For
``CUT_LINES`` that is ``slot_written`` of the current slot (4.86 ns at the
slow corner) and not ``slot_update`` (5.36 ns) or the length compare
(6.27 ns), whose path from ``sequence_real`` was once the chip's worst
(-0.511 ns in run 15, review case M2). ``EVENTS_LOST`` is the exception.
Its two inputs, ``event_write`` and the FIFO's full flag, are driven from
flops about 500 um south of the counter, and a tapped net is routed again
from its driver. On a routing trial ``event_write`` then broke the
antenna rule at two spare inputs (ratio 448 against 200 on Metal4), so the
term goes on the drop itself, which is formed beside the counter and has
3.30 ns of slack at the counter's D pins.

.. list-table:: Where each counter's term goes (release 1.4's arrival, slow corner)
   :header-rows: 1
   :widths: 16 34 20 30

   * - Counter
     - Input that takes the term
     - Arrival
     - Released net that carries part of the detect
   * - ``DROPPED``
     - ``pair_valid`` into the drop condition
     - 3.35 ns (``pix_clk``)
     - AND of bits 0 to 13
   * - ``SHORT_LINES``
     - the line-start branch into the counter's own enable
     - 5.43 ns
     - AND of bits 0 to 14
   * - ``LONG_LINES``
     - the not-yet-counted term into the counter's own enable
     - 3.63 ns
     - AND of bits 0 to 11
   * - ``CUT_LINES``
     - ``slot_written`` into the cut condition
     - 4.86 ns
     - none
   * - ``EVENTS_LOST``
     - the drop, into the counter's logic only
     - 4.15 ns
     - NAND of bits 0 to 13

The released netlist already carries a carry of four incrementers (the
AND, or NAND, of their lower bits). The fix taps those nets, after
``flow/scripts/spare_taps.py`` has simulated each on the released netlist
over all 65,536 values of its counter, with the cells' functions from the
Liberty file. ``CUT_LINES`` has no such net, so its detect is a tree of 15
two-input gates. Both terms of ``SHORT_LINES``'s condition also carry the
pipeline reset, which four of its bits take through them, so its term is
"not full, or the pipeline reset", made with the reset's inverse from a
buffered copy beside the condition. In all the fix takes 39 spare cells: 8
``nand2_1``, 4 ``a21oi_1`` and 4 ``o21ai_1`` used as NAND gates with their
third input on its low tie, 8 ``nor2_1``, 3 ``nand2b_1``, 1 ``nor2b_1``, 2
``mux2_1`` used as AND gates with ``A0`` on its tie, and 9 ``inv_2``, eight
of them as four repeater pairs. No spare flop is needed, so the clock tree,
the scan chains and their lengths stay as released.
``eco/saturating_counters/metal.txt`` holds the gates, the taps, the
counters' flops and the eight released input pins that move onto new nets.

**Verification.** The bench test ``saturating_counters`` joins the bench
run of ``malformed``. At the pads it drops 65,534 pairs while every other
register is checked and ``DROPPED`` is read 483 times, then reads 0xFFFE,
0xFFFF after one more pair and 0xFFFF again after the first pair past the
top, drops 1,024 more pairs, takes a pipeline reset, and reads 0 after
``rst_n``. It adds about 1.5 ms of simulated time, 1.2 to 1.4 s of wall
time for the run. The same bench fails this test on release 1.3's RTL,
where the count wraps to 0. The other four counters would need far more
traffic at the pads. ``EVENTS_LOST`` lost about 66 events a line at the
densest repeat of the released cases, so about 990 lines (21 ms), which
gate simulation and the mutant runs would repeat many times, and each line
counter needs 65,536 malformed lines. A formal proof covers all five
instead.

``scripts/saturation_proof.sh`` builds release 1.3 and release 1.5 from
``rtl/`` and the patches and proves, for each patched module
(``pixel_capture``, ``line_writer``, ``event_fifo``) in a miter with the
released one, with SymbiYosys and abc pdr, that each counter below 0xFFFF
equals the released one, reaches 0xFFFF in the same cycle, holds it until
its clearing reset and then clears, and that every other register equals
the released module's. For ``DROPPED`` it also proves the Gray copy equal
to the Gray code of the count and changing by at most one bit a step. The
proof runs on the unchanged RTL and on a reduced copy in which each counter
starts from a free value after the first reset, and a line is cut at 8
pixels, so that its covers, which must each be reached, show every
counter reaching 0xFFFF, holding and clearing. ``make saturation-proof``
runs it, ``make saturation-proof-fault`` reverts each counter in turn and
needs the proof to fail, and ``make saturation-mutants`` runs twelve
hand-made mutants of the change, all of which it must kill, and two
rewrites that it must prove equal. The reference model saturates the line
counters as well (it models neither ``DROPPED`` nor ``EVENTS_LOST``), and
the released cases regenerate from it byte for byte.

**Build.** The RTL and bench changes are ``eco/saturating_counters/rtl.patch``
and ``tb.patch``. ``make eco3-rtl`` applies them after release 1.3's
patches to a copy in ``build/eco3/src`` and writes its design file, and
``make eco3-synth`` synthesises it for ``equiv``. ``make eco3-assign``
checks the taps and chooses the spares on release 1.4's final database
(``flow/scripts/spare_assign.py``). It starts each gate at the nearest
free spare of its type, a NAND gate from three types, and then anneals the
choice with a fixed seed to shorten the estimated wire. Each connection's
length is scaled by the gate area of the input it ends on against a NAND
input's and charged four times its excess over 150 um and 24 times its
excess over 250 um. ``flow/scripts/metal_fix_check.py`` then applies the
chosen spares to the released netlist and simulates every flop whose next
state the fix reaches, on 16,384 random patterns with each counter often at
0xFFFE or 0xFFFF and its clear often applied. The counter's flops (and the
Gray copy) must hold where the released counter steps from 0xFFFF to 0,
and every other next state must equal the released one. A list that fails
is removed, and ``make eco3-fix-check-fault`` needs the check to fail on the
list without the pin move of ``SHORT_LINES``. The list of used
spares (spare, cluster, function, cell, longest connection and pins) is
written under the stage's reports. ``make eco3-metal``
(``flow/scripts/eco_metal.tcl``) then clears ``dont_touch`` on the used
spares and their tie nets, takes each used input off its tie onto its
functional net, connects each output, moves the released input pins, sets
``dont_touch`` again, destroys the wires of the changed nets and routes
them incrementally, with up to two antenna rounds of jumpers only. No step
places, sizes, buffers or removes a cell. The repair rounds, the diode
round, filler insertion and the placer are not run, since a diode or a
moved fill cell would break the base layers (review case M1).
``flow/scripts/cell_compare.py`` then compares every instance's master,
place, orientation and status with release 1.4's and fails the stage on
any difference. ``make eco3-compare-fault`` adds one cell and needs it to
fail, and ``make eco3-taps-fault`` needs the tap check to fail on a tap
that claims one bit more than it carries. ``make eco3-final`` and ``make
eco3-finish`` write the final database and the GDS. An antenna or timing
miss is mended in metal like any other: another spare, cluster or tap, or
a segment moved to Metal3 to Metal5, never a new cell.

**Sign-off.** The fix has its own configuration, ``mandrel_chip_eco3``,
with the same locked limits. Its ``design`` is the patched copy's design
file, so the bench, gate simulation, coverage, mutants and ``rtl`` run on
the patched design, and its ``files.synth`` is the synthesised patched
copy, which ``equiv`` compares with the layout. Its ``[frozen]`` table
starts from release 1.4's final database and keeps ``base_layers``,
``placement``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
``clock_tree``. Its goals allow no cell to be added, removed, resized or
moved, and bound the nets routed again from the routing trial. ``make
spares CHIP=eco3`` reads the list of used spares and checks that each
listed spare drives its loads, that no other spare output drives anything
and that every other spare input is still tied, and it reports the spares
left in each touched cluster. ``make spares-used-fault`` leaves one used
spare out of the list, and the check must fail on it. The fix's measured
figures stand in the run record of its trial and, once it is released, in
the *Mandrel-MFD* README, section Targets and results.

Pipeline-reset acknowledge
--------------------------

Release 1.6 makes the pipeline reset hold for any ``pix_clk`` period and
for a ``pix_clk`` that stops during it, as *Mandrel-MFD interface*, section
Resets, requires. Up to release 1.5 the acknowledge is the synchronised
request itself, which leaves one ``pix_clk`` edge before the write pointer of
the input FIFO goes to 0, and the core holds the read side for a fixed 8
cycles after the acknowledge has crossed. That covers a ``pix_clk`` period
up to about 50 ns, and only while ``pix_clk`` runs. The BIST's wait
(``pipe_held``) follows the same timer.

**Fix.** ``pixel_capture`` gains one flop, ``pipe_ack_reg``, that follows
the synchronised request on ``pix_clk``. It rises on the edge that clears
the write pointer and falls one edge after the request falls, and it is
the acknowledge. The write pointer and the acknowledge then change on the
same edge and cross through synchronisers of their own, which can resolve
one cycle apart, and the 8 settle cycles in ``control_registers`` now only
have to cover that. No other logic changes, so ``pipe_held`` and the BIST's
wait follow the new acknowledge.

**Length of the pipeline reset.** Each crossing of a two-stage synchroniser
takes at most two periods of the receiving clock. The request and its
release each cross to ``pix_clk`` once, and the new flop adds one
``pix_clk`` period to each, so the pixel side's share is at most 6 periods
(4 up to release 1.5). The core's share is two crossings back (3 cycles
each), the state changes, the 8 settle cycles and the ``ready`` register,
18 cycles in all. The reset therefore stays within the interface's 24
cycles plus 6 ``pix_clk`` periods. The rise of ``ready`` after ``rst_n``,
the latency and the line rate do not involve the acknowledge and do not
change.

**Metal-only fix.** Release 1.5's base layers are fixed, so the flop is a
spare ``sg13g2_sdfrbp_1`` of the nearest cluster (``c18``, about 83 um from
the synchroniser), rewired in metal as *Mandrel-MFD integration notes*,
section Spare cells and metal-only fixes, describes for a spare flop.

* ``D`` and ``SCD`` take the synchronised request (``u_core.pipe_ack``),
  ``CLK`` the leaf net of the ``pix_clk`` tree that clocks the synchroniser
  (7 sinks before, 8 after), ``RESET_B`` the synchroniser's reset net and
  ``SCE`` a ``scan_en`` net with room under the fanout limit.
* The output drives the acknowledge's released path into ``core_clk``,
  which starts at a hold delay cell in front of ``u_pipe_ack_sync``, and the
  scan input of the synchroniser's first stage, so the flop joins chain 3
  between the synchroniser's two stages, on the same leaf.
* Chain 3 would then hold 1,227 flops against 1,225 in chains 0 and 2, two
  more than the one-flop spread that the floorplan check allows. One
  core-domain flop of the scale enable (``score_enable[2]``) therefore moves
  from chain 3 to chain 2, where chain 2 passes beside it. Its neighbours
  in chain 3 are joined directly, and it is put between two flops of chain
  2 whose link had no hold cell. The chains then hold 1,225, 1,226, 1,226
  and 1,226 flops.

``flow/scripts/flop_fix_check.py`` applies the list to release 1.5's
database before routing. It checks that the flop shares its clock root and
reset net with the flop that drives its ``D``, takes ``scan_en`` on
``SCE`` and keeps every net within the fanout limit, and it traces all four
chains from their pads. ``make eco4-fix-check-fault`` leaves out the three
chain moves, and the check must then fail on the spread.

**Sign-off.** The fix has its own configuration, ``mandrel_chip_eco4``,
with the same locked limits (release 1.6). Its ``design`` is the patched
copy's design file and ``files.synth`` the resynthesised patched RTL. Its
``[frozen]`` table starts from release 1.5's final database and keeps
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``,
``ports`` and ``clock_tree``, with the used spare flop under ``except``,
since the clock tree gains it as a sink. Its goals allow no cell to be
added, removed, resized or moved. The acknowledge's crossing into
``core_clk`` now starts at the new flop, and the configuration lists it.

The bench gains a test that sends short lines, applies a pipeline reset
with ``pix_clk`` stopped inside the handshake and then slow, and compares
the full lines after it with the model, and it fails on release 1.5's RTL.

Status
------

The RTL was frozen at commit a24b423, which gave each line buffer its own
serializer select after the routed trial's worst path (run 08). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and CI also runs coverage. One change has followed, for review case
T5: the ring bridge refuses a load that arrives while a command is still
outstanding, which the bench test ``ring_busy`` shows failing on the frozen
RTL.

The chip has been built from the sources to a GDS with seal ring and fill,
and whole sign-off runs have been made in ``func``, ``shift`` and ``mbist``
at the slow, typical and fast corners (runs 12, 15 and 16, the last as one
``make signoff`` from a clean checkout). Run 37 signed it off as release
1.2. The limits are the specification's and are not relaxed.

.. list-table:: Outline at RTL freeze (runs 12 and 15, um)
   :header-rows: 1
   :widths: 30 35 35

   * - Box
     - Lower left
     - Upper right
   * - Die
     - (0, 0)
     - (2,725.76, 2,725.76)
   * - Core box
     - (362.88, 362.88)
     - (2,362.56, 2,362.50)
   * - Notch, kept empty
     - (1,695.84, 1,693.44)
     - (2,362.56, 2,362.50)

These parts are closed:

* this specification and *Mandrel-MFD interface*, with ``GAUSSIANS`` = 5
  chosen by trial synthesis (run 03)
* the design review and its fixes, review case T5 included
* the bit-exact reference model and the bench cases made from it
* the full RTL, with all ten SRAMs and all 75 pads
* the self-checking testbench (12 runs), coverage and mutants, and the
  netlist simulations from random starts (run 19)
* the constraints of the ``func``, ``shift`` and ``mbist`` modes
* the floorplan, pad ring, macro placement, power grid, scan stitching,
  placement, clock tree, routing, ECO, seal ring and fill, with no router
  violation
* one ``make signoff`` of a single commit from a clean checkout, run
  through in one command to ``SIGNOFF PASS`` (run 37, commit 3f93ffe)
* in run 37: setup, hold and removal in every mode and corner, the
  clock-pin slew, slew, capacitance and fanout, routing and parasitics of
  every net, the event outputs at the board, the skew at the port
  registers, equivalence, crossings, antennas, the power grid, IR drop,
  placement, macros, the constraints and port budgets, LVS, DRC with seal
  ring and fill, and every own check with its planted faults, ``make
  clocks`` among them (``core_clk`` flops from 2.444 to 2.741 ns and a skew
  of 0.381 ns at the slow corner in ``func``, 0.437 ns in ``shift``, SRAM
  pins 0.250 ns ahead), which meets the clock tree's aims

This part is open: mutant survivor 9 (the BIST's nibble compare stuck at
pass), which no bench test catches from outside the design, since the
kit's macro model never fails a read.

Release 1.3 (see Scale enable) was signed off in run 38 and release 1.4
(see Spare cells) in run 39. ``make signoff`` builds release 1.5 (see
Saturating error counters) after releases 1.2 to 1.4 and signs off all
four, each in its own configuration, and run 40 did so from a clean
checkout of commit 5dee501. One of its formal proofs, that of release
1.3's mutant ``reset_zero``, stopped undecided at its time limit there
(*Run 40*). Release 1.6 (see Pipeline-reset acknowledge) is built after
release 1.5 by the same command, and run 43 signed off all five releases
from a clean checkout of commit 9a022fd, its formal proofs included. The measured
values of the signed-off release, with the run that gave each, are
kept in one table, *Mandrel-MFD* README, section Targets and results, and
the runs before it are recorded in ``runs/``.
