Mandrel-MFD integration notes
=============================

Mandrel-MFD is delivered as a full chip with 75 bonded pads in an 80-lead
QFN. A scanner uses four chips side by side, each with its own pixel input
and event output, and one register ring through all four. What the chip does
at its pads and registers is defined in *Mandrel-MFD interface*. The pad
list, the bond table and the board timing are in *Mandrel-MFD pad list and
board timing*, which ``make pads`` generates from the final database. These
notes add what the board, the host software and the tester need to bring the
chip up, calibrate it and test it, and how the releases and their hand-off
views are built.

Supplies
--------

The core runs from 1.2 V on ``VDD`` and ``VSS``, and the pad ring from 3.3 V
on ``IOVDD`` and ``IOVSS``. Every signal pad works at 3.3 V CMOS levels.
Every supply pad must be bonded and decoupled, because the chip's IR-drop
analysis feeds the current at every pad. The ten event pads (16 mA outputs
into 10 pF) switch together, so the two I/O pairs beside them on the south
side need their decoupling close to the package.

Pad list
--------

The pad ring script places the pads in an order chosen for the floorplan.
``pix_clk`` is in the middle of the west side with the west core ``VDD`` pad
below it, so the clock has a quiet neighbour. ``evt_clk`` is in the middle
of the south side and of the event pads, with an I/O pair on each side of
the event group. ``core_clk`` is the westmost pad of the north side, next to
a core pair. The I/O pairs of the north and east sides sit on the stretches
that face the empty northeast corner of the core, which leaves the other
stretches for signals and core supply. Every core pair has its ``VDD`` and
``VSS`` pads next to each other. On the west and south sides the pads are
spread evenly between the corner cells. On the north and east sides the pads
from the first I/O supply pad on are spread over the stretch that faces the
notch, and the others evenly over the rest.

Leads are numbered counter-clockwise in top view from the north end of the
west side, 20 a side, and the pads of each side take consecutive leads in
the same order. The east side has 17 pads and the north side 18. The leads
that they leave free stand at the northeast corner, next to the stretches
that face the notch, so leads 58 to 62 are not connected. Every pad has one
bond wire, and no lead carries a second bond. ``scripts/pad_table.py``
applies this rule to the pads as the database places them, and it fails if a
side holds more than 20 pads or leaves a lead free away from the northeast
corner. The bond table that it writes is in *Mandrel-MFD pad list and board
timing*.

Board timing
------------

The board timing assumptions, and the event and ring outputs as the routed
chip drives them, are tabled in *Mandrel-MFD pad list and board timing*,
sections Board timing and Event output at the pads. The receiver samples
``evt_data`` and ``evt_valid`` on the rising edge of ``evt_clk``, and the
chip changes them half an ``evt_clk`` period away from it, so data and clock
traces should match in length to keep the margins that the table gives.
From commit 8d3bf02 on, the flow delays ``evt_clk`` by a chain of eight
buffers ahead of its pad drive (about 0.8 ns at the slow corner), so that
at the pads the clock's edge stands later in the data's valid window than
half a period. Release 1.2 (run 37) has it, and sign-off finds the event
outputs within the receiver's window there.

Since ``ring_din`` may change as early as the ``ring_clk`` edge at the
receiving chip, the clock must not reach a chip later than its upstream
neighbour by more than the neighbour's earliest ``ring_dout`` change, less
the flight time. Routing ``ring_clk`` from the last chip of the chain back
toward the first gives every receiver its edge first, which keeps that
margin. On the setup side the board has the 36 ns input budget, less the
chip's latest ``ring_dout`` change, for flight time and clock skew.

Power-up and reset
------------------

#. Hold ``rst_n`` low, with ``test_mode`` and ``scan_en`` low, while both
   supplies come up.
#. Start ``core_clk``, ``pix_clk`` and ``ring_clk``, and keep ``rst_n`` low
   for the chip reset's minimum length with every clock running.
#. Release ``rst_n``. ``pix_clk`` must keep running, because the pixel side
   leaves reset on its own clock and ``ready`` stays low until it has.
#. Read ``ID`` (0x4D46) from every chip to check the chain. The responses
   come back while the next frame is shifted in.
#. Write ``PAD_VALUE``, ``CFAR_SCALE`` and ``SCORE_FLOOR`` where the reset
   values do not suit, and on release 1.3 ``SCALE_ENABLE`` as well (see
   Scale enable).
#. Load the reciprocal-sigma table (see Table calibration).
#. Write ``CONTROL`` = 0x0001 to set ``table_loaded``.
#. Wait for ``ready``, and start the first line at least 60 ns after it
   rises.

A chip reset keeps the table contents but clears ``table_loaded``, so after
a reset with the supplies kept on the host can skip step 6. Every write to
``CONTROL`` also writes ``table_loaded`` from bit 0, so a pipeline reset
that keeps the table in use is a write of 0x0003, and a write of 0x0002
leaves ``ready`` low until ``table_loaded`` is set again. A pipeline reset
needs ``pix_clk`` as well, because the pixel side must acknowledge it, so the
detector keeps its clock running until ``STATUS.pipeline_reset_busy`` is
clear. What the chip does when ``pix_clk`` stops during one is given in
*Mandrel-MFD interface*, section Clocks.

Register ring
-------------

The host drives ``ring_din`` of chip 0, each chip's ``ring_dout`` drives
``ring_din`` of the next, and ``ring_dout`` of chip 3 returns to the host.
``ring_clk`` and ``ring_load`` go to all four chips. A frame is 128 bits, one
32-bit command per chip, shifted most significant bit first. The host sends
the command for chip 3 first and the one for chip 0 last, then raises
``ring_load`` for one edge, so a frame takes at least 129 ``ring_clk``
edges. Every chip gets a command in every frame, and a chip with nothing to
do gets a read of ``ID``.

Each chip loads the response to its previous command on the load edge, so
the 128 bits that come back while the next frame is shifted in are the
responses to the last frame, chip 3 first. To collect the result of the last
command, the host sends one more frame. With 129 edges per frame and
``pix_clk`` running every response is done. How a chip answers a load edge
that finds its last command still outstanding is defined in *Mandrel-MFD
interface*, section Register ring.

Table calibration
-----------------

The reciprocal-sigma table holds 512 entries of 16 bits, one for each band
of local brightness. The host computes each entry from the detector's noise
(quantum plus read noise, from its calibration) at the mean that the entry's
address stands for, with the rule of *Mandrel-MFD interface*, section
Detection, and with the n_0 of the chip's five Gaussians that *Mandrel-MFD
specification*, section Data flow, gives. Every chip of the scanner gets the
table of its own detector segment.

Entry *A* is written to address 0x1000 + *A*. One frame carries one entry
for each chip, so all four tables load together in 512 frames, 512 x 129 x
80 ns = 5.3 ms at 12.5 MHz, and one more frame collects the last responses.
The table cannot be read back (its reads return 0), so the host keeps its own
copy and checks the ``done`` bit of every write's response. A write is
refused while memory BIST runs, which sets ``STATUS.table_write_refused``
until a ``clear_sticky``.

The table can also be rewritten during traffic, entry by entry. A write
waits for a cycle in which the normalizer makes no lookup, which comes
within 256 cycles at the specified pixel rates, and every later lookup reads
the new value. Pixels in the pipeline at that moment may be decided with
either value.

Scale enable
------------

Release 1.3 adds ``SCALE_ENABLE`` (0x000E, reset 0xF), one bit per scale,
which takes a scale out of the cross-scale maximum. The host can use it to
leave out the narrowest scale (bit 0) while a detector's single-pixel
defects are not yet mapped, or the widest one (bit 3) on products with slow
density changes, without rewriting the reciprocal-sigma table. For example,
writing 0x000E (binary 1110) leaves out scale 0, and 0x0007 leaves out
scale 3.

The register can be written during traffic. Each centre line is decided
with one value, and the lines that use the new value are given in
*Mandrel-MFD interface*, section Where requests meet. Release 1.2 has no
such register. Host software that serves both releases can tell them apart
by reading 0x000E after a chip reset, as *Mandrel-MFD interface*, section
Registers, describes.

Memory BIST
-----------

Memory BIST runs a March C- test of all ten macros through their BIST ports,
started over the ring. It discards the traffic and overwrites the table.

#. Write ``CONTROL`` = 0x0004 (``bist_start``). The chip applies a pipeline
   reset, waits until the pipeline and the event output are idle, clears
   ``table_loaded`` and runs the march. ``ready`` is low from the command
   on, and pixels that arrive meanwhile are dropped and counted.
#. Read ``STATUS`` until ``bist_busy`` is clear. It clears within the bound
   of *Mandrel-MFD interface*, section Memory BIST (about 44 us), so a few
   frames are enough.
#. Read ``STATUS.bist_fail`` and ``BIST_FAIL``.
#. Load the table again and set ``table_loaded``, because the march has
   overwritten it. ``ready`` then rises as after power-up.

.. list-table:: BIST results
   :header-rows: 1
   :widths: 26 20 54

   * - Register
     - Bits
     - Meaning
   * - ``STATUS`` (0x0002)
     - 1 ``bist_busy``
     - The pipeline reset or the march is running
   * - ``STATUS``
     - 2 ``bist_done``
     - The last BIST has ended, cleared by the next ``bist_start``
   * - ``STATUS``
     - 3 ``bist_fail``
     - At least one macro failed the last BIST
   * - ``STATUS``
     - 4 ``table_write_refused``
     - A table write came during BIST and was refused
   * - ``BIST_FAIL`` (0x000B)
     - 0 to 7
     - Line buffers 0 to 7, ``u_core.u_line_buffer_N.u_sram.u_macro``
   * - ``BIST_FAIL``
     - 8
     - Reciprocal-sigma table,
       ``u_core.u_noise_normalizer.u_sigma_table.u_sram.u_macro``
   * - ``BIST_FAIL``
     - 9
     - Event FIFO, ``u_core.u_event_fifo.u_sram.u_macro``

Scan test
---------

The chip has full scan with four chains. Chain *N* runs from ``scan_in[N]``
to ``scan_out[N]``, and every chain shifts on ``core_clk`` in test mode.

.. list-table:: Scan chains (release 1.2 from run 37's ``make scan-shift-final``)
   :header-rows: 1
   :widths: 10 15 15 14 46

   * - Chain
     - Scan flops, release 1.2
     - Scan flops, release 1.3
     - Lockup latches
     - Notes
   * - 0
     - 1,223
     - 1,225
     - 1
     - Starts in the ring domain
   * - 1
     - 1,224
     - 1,226
     - 0
     -
   * - 2
     - 1,223
     - 1,225
     - 0
     -
   * - 3
     - 1,224
     - 1,226
     - 1
     - Ends on the 18 falling-edge capture flops of the pixel input, so
       ``scan_out[3]`` changes after the falling edge of ``core_clk``

Release 1.3 adds two flops of the ``SCALE_ENABLE`` logic to each chain, in
chain 3 ahead of the falling-edge flops. Its lengths are those that the ECO
stitches, and the scan shift simulation on the ECO's database checks them.
The lockup latches sit where a chain changes clock domain (see *Mandrel-MFD
specification*, section Test) and add no shift cycle. A full load therefore
takes 1,224 shift cycles on release 1.2 (48.96 us at 25 MHz) and 1,226 on
release 1.3 (49.04 us). On both, the tester pads chains 0 and 2, which are
one flop shorter, with one leading bit. The SRAM macros are not on the
chains. Release 1.4 has the chains of release 1.3, since its spare flops
stay off them.

#. With ``core_clk`` stopped and ``rst_n`` low, set ``test_mode`` high and
   keep it high for the whole test. It switches the ``pix_clk`` and
   ``ring_clk`` domains onto ``core_clk``, so those two pads are held low.
#. Start ``core_clk`` at 25 MHz and release ``rst_n`` as described below.
#. Shift with ``scan_en`` high, and capture with ``scan_en`` low for one
   cycle.

The tester's timing of every other input and the strobe of every output
are given in *Mandrel-MFD pad list and board timing*, section Board timing.

**Reset in test mode.** In test mode every reset synchroniser passes
``rst_n`` straight to its flops, so the edges of ``rst_n`` are timed against
``core_clk`` like a data input. The tester changes ``rst_n`` as it changes
every other input, between 2 and 10 ns after a rising edge of ``core_clk``
at the chip. It holds ``rst_n`` low for at least one whole period, and high
throughout every shift. Release must then meet recovery at the next rising
edge and removal at the same edge, which reaches the flops over 3 ns after
the pin at the slow corner. The flow repairs removal and hold under the
``shift`` constraints for exactly this window (*Mandrel-MFD specification*,
section Resets). Run 15, whose flow repaired under ``func`` only, missed
removal by 0.874 ns at the slow corner.

Spare cells and metal-only fixes
--------------------------------

Release 1.4 is release 1.3 with clusters of spare cells in free sites, and
from it on the base layers stay as they are. A later fix of the logic is
made in Metal1 to Metal5 and their vias only. The clusters, their mix and
their places are given in *Mandrel-MFD specification*, section Spare
cells, and the run record of release 1.4 lists every cluster with its
centre. Each cluster has two scan flops with reset, twelve gates (inverters,
a buffer, NAND, NOR, their forms with one inverted input, AOI, OAI, a mux
and an XOR) and its own tie cells. Every spare input is tied, every output
is open, and the cells are named ``spare_c``\ *NN*\ ``_``\ *cell*\ ``_``\ *k*.

A fix follows these steps:

#. Take the cells from the cluster nearest to the logic that changes. No
   standard cell is more than 150 um from a cluster centre, and each pair
   channel holds three clusters of its own, so a fix inside a channel
   never reaches into another channel. A gate that the fix needs and that
   the cluster lacks is built from NAND and NOR gates and inverters.
#. Take each input that the fix uses off its tie net and connect it to
   the functional net, and connect the output. A tie cell whose loads have
   all gone stays in place with its output open. The spares and their tie
   nets are ``dont_touch``, so the flag is cleared on the used ones for the
   rewiring and set again after it.
#. For a spare flop, connect ``CLK`` to a leaf net of its clock domain
   nearby that has room under the fanout limit of 8, ``RESET_B`` to the
   domain's reset, ``SCE`` to ``scan_en``, and stitch ``SCD`` and ``Q``
   into the shortest chain between two flops of the same domain, so that
   the chains stay within one flop of each other. The clock report, the
   floorplan check and the scan shift simulation then count the flop again.
#. Route the changed nets incrementally (``global_route
   -start_incremental``, the wires of the changed nets destroyed,
   ``global_route -end_incremental``, then ``detailed_route``) on release
   1.4's final database, and repair antennas with jumpers only, since a
   diode is a new cell.
#. Sign off in a configuration of its own whose ``[frozen]`` table starts
   from release 1.4's final database and keeps ``base_layers`` with the
   pins, pin order, outline and ports, so that every cell, fill included,
   stays where it stands. The spare flops that join the clock tree and the
   chains are listed under ``except`` with the reason.

Release 1.6, the pipeline-reset acknowledge, is the first fix that uses a
spare flop (*Mandrel-MFD specification*, section Pipeline-reset
acknowledge). Release 1.5, the saturating error counters, is the first fix
made this way. Its stages and checks are given in *Mandrel-MFD specification*,
section Saturating error counters, and its trial (*Run 40t*) showed what
a later fix should expect:

* The logic that a fix changes may lie far from the flops that it serves.
  The counters' conditions are formed 550 to 800 um from the counters, so
  the fix's flags cross that distance, repeated by spare ``inv_2`` pairs.
* A long wire into a spare input breaks the antenna rule before a diode
  could mend it, and a diode is a new cell. The inverted inputs (``A_N``,
  ``B_N``) have the smallest gates (0.18 um2) and the ``inv_2`` the largest
  (0.48 um2), so a long wire should end on an ``inv_2``.
* A released net that a spare reads is routed again from its driver, so a
  net whose driver is far away should not be tapped.
* A released condition can carry more than its name says. Both terms of
  ``SHORT_LINES``'s condition also carry the pipeline reset, and a gate
  that held them low at saturation held the counter through its reset.
  ``flow/scripts/metal_fix_check.py`` simulates a fix on the released
  netlist before it is routed and found this, as sign-off's ``equiv`` did
  on the routed result.
* A released net that a spare reads must have room under the fanout limit
  of 8.

What was run
------------

Everything in these notes was simulated or timed on the RTL, the netlists or
the routed database of release 1.2 or, for ``SCALE_ENABLE``, of release
1.3 (run 38), for the saturating counters of release 1.5 (trial 40t and
run 40), and for the pipeline-reset acknowledge of release 1.6 (trial 41t
and run 43). Nothing has been measured on silicon or on a board.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Run
     - Not covered
   * - Power-up, resets, ``ready`` and acceptance
     - Bench runs ``ready``, ``resets`` and ``test_mode`` on the RTL and on
       the netlists in run 37's sign-off
     - The order in which the two supplies come up
   * - Register ring
     - Bench run ``ring``, one chip with back-to-back frames
     - A chain of four chips, and ``ring_clk`` distribution on a board
   * - Table load and rewrite in traffic
     - Every bench case writes the table entries it uses through the ring,
       and ``ring`` zeroes and restores entries during traffic
     - Tables from a real detector's calibration
   * - Memory BIST
     - Bench run ``bist``, started in mid-traffic, with the macros'
       behavioural models
     - A failing macro. Each ``BIST_FAIL`` bit is checked only at 0, and its
       assignment above is read from the RTL.
   * - Scan
     - Shift through all four chains of the final netlist (run 37,
       ``make scan-shift-final``), and ``signoff`` timing in ``shift``,
       which passes in run 37
     - Capture patterns, which this project does not generate
   * - ``SCALE_ENABLE`` (release 1.3)
     - The case ``tests/cases/scale_enable`` in the patched bench on the
       RTL and the netlists, and the scan shift through chains of 1,225 and
       1,226 flops on the ECO's database, in run 38's sign-off
     - Host software that switches scales on a running scanner
   * - Spare cells (release 1.4)
     - ``make spares`` and the own checks on release 1.4's final database
     - The function of a spare that no fix uses: the checks see only that
       its inputs are tied
   * - Saturating error counters (release 1.5)
     - Trial 40t on run 39's database, and run 40's clean ``make
       signoff``: the metal-only fix with 39 spares, the whole sign-off of
       ``mandrel_chip_eco3`` with the bench test ``saturating_counters`` on
       the RTL and the netlists, the own checks, and the formal proofs
     - ``EVENTS_LOST`` and the line counters past 0xFFFF at the pads
   * - Pipeline-reset acknowledge (release 1.6)
     - Trial 41t on a rebuilt release 1.5, and run 43's clean ``make
       signoff``: the metal-only fix with one spare flop, the whole sign-off
       of ``mandrel_chip_eco4`` with the bench tests
       ``pipeline_reset_stop`` and ``pipeline_reset_slow`` on the RTL and
       the netlists, and the own checks
     - A pipeline-reset command sent while the previous one is still being
       released
   * - Board timing
     - ``scripts/pad_table.py`` on run 37's database, slow and fast corners,
       with the extracted parasitics and the 10 pF loads of the constraints
     - The typical corner, the package and the board traces, and the noise
       of the ten event pads switching together

Building the releases
---------------------

``make place``, ``make cts``, ``make grt``, ``make route``, ``make eco``,
``make final`` and ``make finish`` run release 1.2's flow stage by stage in
``build/flow``, and each stage reruns only when the content of its inputs
changes. A variable given on make's command line enters every stage key
(``NUM_CORES``, ``WORK`` and ``CHIP`` aside), so per-run names go in the
environment (``RUN_NAME="run 19" make signoff``).

The scale enable is built as an ECO in ``build/eco1``, with stage keys of
the same kind. ``make eco-rtl`` copies ``rtl/`` and ``tb/`` to
``build/eco1/src``, applies the RTL patch and then the bench patch from
``eco/``, and writes ``build/eco1/design.json`` for the patched copy, in
which the new test joins the bench run of an existing one (``ECO_NEW_TEST``
and ``ECO_JOIN_RUN``, by default ``scale_enable`` and ``scales_edges``).
``make eco-synth`` synthesises the patched RTL in ``build/eco1/synth``.
``make eco-function`` puts the changed logic into release 1.2's final
database (``flow/scripts/eco_function.tcl``), ``make eco-repair`` extracts
the result and runs one repair round that leaves the released cells in
place, and ``make eco-final`` and ``make eco-finish`` write the final
database and the GDS with seal ring and fill in ``build/eco1/flow``. The
ECO is signed off by ``signoff/mandrel_chip_eco1.toml``, with the same
locked limits and the settings that ``signoff/mandrel_chip.common.toml``
holds for both.

The spare cells are built as a second ECO in ``build/eco2``, on release
1.3's final database. ``make eco2-sites`` chooses the cluster sites
(``flow/scripts/spare_sites.py``) and writes their list, ``make
eco2-spares`` builds and ties the clusters, routes the tie nets
incrementally, repairs antennas and fills again
(``flow/scripts/eco_spares.tcl``), and ``make eco2-final`` and ``make
eco2-finish`` write the final database and the GDS. It is signed off by
``signoff/mandrel_chip_eco2.toml``. ``make eco2-image`` draws the chip and
its clusters alone.

The saturating error counters are built as a metal-only fix in
``build/eco3``, on release 1.4's final database (``scripts/eco3.mk``).
``make eco3-rtl`` applies release 1.3's patches and then
``eco/saturating_counters/rtl.patch`` and ``tb.patch`` to a copy in
``build/eco3/src`` and writes its design file, in which release 1.3's test
joins ``scales_edges`` and ``saturating_counters`` joins ``malformed``.
``make eco3-synth`` synthesises the copy, ``make eco3-assign`` checks the
tapped nets and chooses the spares, ``make eco3-metal`` rewires them and
routes the changed nets, and ``make eco3-final`` and ``make eco3-finish``
write the final database and the GDS. ``make eco3-trial`` runs sign-off's
``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``antenna``, ``electrical``
and timing checks on the result, ``make eco3-bench`` its function checks,
and ``make eco3-image`` draws the chip and the used spares with their
nets alone. It is signed off by ``signoff/mandrel_chip_eco3.toml``. ``make
counter-slack`` reads the slack at the five counters' D pins from a chip's
signoff run. These scripts are new for release 1.5, and release 1.3's and
1.4's stages in ``scripts/eco.mk`` are unchanged.

The pipeline-reset acknowledge is built as a second metal-only fix in
``build/eco4``, on release 1.5's final database (``scripts/eco4.mk``).
``make eco4-rtl`` applies releases 1.3's and 1.5's patches and then
``eco/pipeline_reset/rtl.patch`` and ``tb.patch`` to a copy in
``build/eco4/src`` and writes its design file. ``make eco4-synth``
synthesises the copy, ``make eco4-assign`` chooses the spare from
``eco/pipeline_reset/metal.txt``, leaving out the spares that release 1.5
took, and checks the list (``flow/scripts/flop_fix_check.py``), ``make
eco4-metal`` rewires and routes the changed nets with release 1.5's
scripts, and ``make eco4-final`` and ``make eco4-finish`` write the final
database and the GDS. ``make eco4-trial`` runs sign-off's logic, antenna,
electrical and timing checks on the result and ``make eco4-bench`` its
function checks. It is signed off by ``signoff/mandrel_chip_eco4.toml``.
The stage key of ``make eco4-assign`` names release 1.5's last key by a
relative path, so a new checkout path does not rebuild release 1.6.

Sign-off's ``lock`` check names the locked limits file only for a
configuration called ``mandrel_chip``. The ECO configurations include the
same file by path, and ``lock`` compares that file with the locked one.

The own checks and the hand-off views take the chip that ``CHIP`` names:
``eco4``, the default, for release 1.6, ``eco3`` for release 1.5, ``eco2``
for release 1.4, ``eco1`` for release 1.3 or ``base`` for release 1.2. The default chip's clock
report and pad list are written to ``doc/``, and the other releases' to
their reports under ``build``. ``make spares`` measures the spare set on
releases 1.4 and 1.5 (with the list of used spares on 1.5), and ``make
spares-fault``, ``make spare-fault`` and, on release 1.5, ``make
spares-used-fault`` plant its faults.

``make signoff`` builds release 1.2 from a clean checkout to the GDS, then
ECO 1, ECO 2, ECO 3 and ECO 4 on 6 threads. As soon as a chip's GDS is
written, that chip's part starts in the background: its ``signoff run
--record`` on 5 threads, then its own checks (``make xsim``, ``make
clocks``, ``make pads``, ``make em``, ``make tm2``, ``make layers``, ``make
fill``, ``make final-check``, ``make scan-shift-final``) and their planted
faults, with the spare checks on releases 1.4 to 1.6, ``make
eco3-compare-fault`` and ``make eco3-taps-fault`` on release 1.5, and
``make eco4-compare-fault`` and ``make eco4-fix-check-fault`` on release
1.6. The parts of several chips and the later ECO stages thus run side by
side. Each part writes its own log in ``build/logs``, which the command
prints in release order once the stages have ended and that part is done.
The formal proofs (``make mutant-proof``, ``make saturation-proof`` and
their faults and mutants) run beside release 1.2's flow on 4 threads.
Every run writes ``runs/signoff.csv`` as it ends, and the command fails if
any chip's rows are missing afterwards. The command prints the wall time of
each part. ``make handoff`` writes the hand-off views of the chip to
``build/handoff/eco4`` (the other releases' folders with ``CHIP``) and
reads each one back (see Hand-off views).

A stage key holds the names of its input files as well as their content,
and ``make eco2-sites`` names release 1.3's last key by its absolute path.
A build folder reused under another checkout path therefore builds release
1.4 again from its start, although nothing changed (seen when building
release 1.5's trial, where the rebuilt database was byte for byte run 39's).

``scripts/rc_dump.tcl`` and ``scripts/rc_fit.py`` compare the flow's wire
estimates with an extraction, net by net, and fit the extracted capacitance
per layer. The figures in ``flow/scripts/set_rc.tcl`` come from them (run
18's record).

Hand-off views
--------------

``make handoff`` writes the views of the chip into ``build/handoff`` from
the flow's final database (``6_final.odb`` and ``6_final.gds``) and then
reads each of them back as its user would. The folder is never committed.
With the results of another build, ``make handoff RESULTS=folder`` takes
them as they are and does not run the flow.

Release 1.2 is the set of views made this way from run 37's database, in
the clean checkout of commit 3f93ffe in which ``make signoff`` ran to
``SIGNOFF PASS`` (``make handoff`` after it). Its read-back passed every
item: the LEF (outline, 47 signal pins on TopMetal2, the supply pads), the
three Liberty views (107 arc sets, 47 ports each) with the board delays at
10 pF (``evt_clk`` 8.13, 5.10 and 3.57 ns at the slow, typical and fast
corners), the netlist with its SPEF under the ``func``, ``shift`` and
``mbist`` constraints (44,231 instances, every driver annotated but the 47
bond connections and the tree builder's 496 dummy loads), the netlist with
supply pins, and the GDS (top cell, outline against the abstract, 75 pin
rectangles on drawn metal). Release 1.1 was the same set of views from run
35's database (commit 77d53b5), and release 1.0 from run 31's (commit
4736750), made while that run's setup miss and ``make clocks`` stood open.
Release 1.3 is the same set of views made from run 38's ECO database
(commit 3997c78, ``make handoff`` after its ``make signoff``), whose
read-back passed every item (44,345 instances, ``evt_clk`` 8.13, 5.10 and
3.57 ns at 10 pF).
The 39 placement buffers without parasitics that stopped run 23's SPEF
read-back are gone since
commit 81ff705 removes buffers that drive nothing after global placement.
The views of runs 19 and 23 came before it; both stopped in the SPEF
read-back (four and 39 drivers without parasitics).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - File
     - Contents
     - Use
   * - ``mandrel_chip.gds``
     - The flow's final GDS, copied, with pad ring, bond pads, seal ring and
       fill
     - Mask data, bond diagram
   * - ``mandrel_chip.lef``
     - Abstract of the die, 2,725.76 um square, with its bond pads as pins
     - Package and system integration
   * - ``mandrel_chip_slow_1p08V_125C.lib``,
       ``mandrel_chip_typ_1p20V_25C.lib``,
       ``mandrel_chip_fast_1p32V_m40C.lib``
     - Timing models of the ``func`` mode at the three corners
     - Board and system timing
   * - ``mandrel_chip.v``, ``mandrel_chip_pwr.v``
     - Final netlist, without and with supply pins
     - Gate-level simulation, equivalence, power
   * - ``mandrel_chip.spef``
     - Parasitics of the routed chip, one set for every corner
     - Timing of the netlist
   * - ``mandrel_chip_func.sdc``, ``mandrel_chip_shift.sdc``,
       ``mandrel_chip_mbist.sdc``
     - Constraints of the three modes, resolved
     - Timing of the netlist with the SPEF

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, so
every layer from Metal1 to TopMetal2 is covered by one obstruction, and the
pins sit on top of it. The pad ring places each port on its bond pad, a
70 um square on TopMetal2, 70 um in from the die edge. That gives 47 signal
pins and the supply pins ``VDD`` and ``VSS`` with eight pads each and
``IOVDD`` and ``IOVSS`` with six each.

Each timing model is written by ``write_timing_model`` on the final
database and the SPEF, in an OpenROAD run of its own that loads only that
corner's cell, pad and SRAM libraries. With several corners loaded in one
run the fast model takes the slow corner's clock-to-output, which would
hide hold misses on the board. The models are made from the ``func``
constraints, ``mandrel_chip_func.sdc``, less three things, and the result is
kept as ``build/handoff/work/func_model.sdc``:

* ``set_driving_cell`` is dropped, because ``write_timing_model`` counts the
  clock port's driving cell into every arc.
* ``set_load`` is dropped too. The tool sets port loads aside anyway, and
  each output's tables run over its pad's own load range (1 to 15 pF for the
  16 mA pads, 1 to 10 pF for the 4 mA pads).
* ``evt_clk`` is dropped with everything that names it, because a generated
  clock defined on an output port gives that port an arc from itself. The
  port then comes out as an output clocked by ``core_clk``, like the event
  data, so its skew to ``evt_data`` can be read from the two arcs.

The models carry no derate, since the tool sets derates aside, so the board
applies its own. ``test_mode`` and ``scan_en`` are held at 0 in ``func`` and
get no arcs. The clock inputs carry their insertion delay as clock tree
path arcs.

Both netlists are written by ``write_verilog`` from the final database.
Fill cells, bond pads, pad fillers and corner cells are left out, as in the
flow's own netlist, while the antenna diodes stay in, unlike there, because
the SPEF connects them. The kit's Verilog models have no supply ports, so
``mandrel_chip_pwr.v`` serves tools that take the supplies from Liberty or
LEF, and gate-level simulation uses ``mandrel_chip.v``. The kit's antenna
diode has supply pins in its LEF but none in its Liberty view, so a timer
warns on each of its supply connections in ``mandrel_chip_pwr.v``.

The platform's OpenRCX rules hold a single process corner (one density
model), so only one SPEF is written, by ``extract_parasitics`` with those
rules, and it serves all three corners. On run 15 it is the flow's own final
extraction but for the date line. The step stops if the rules ever hold
more than one corner. Sign-off extracts its own parasitics for each corner,
so slacks read on this SPEF differ from its figures. Run 15's ``func``
netlist read at the slow corner shows -0.379 ns of setup slack, where
sign-off reports -0.511 ns.

The constraint files cannot be handed on as they stand. ``func.sdc`` tests
whether the clock tree is built (``::clock_tree_built``) and whether
sign-off reads it (the environment variable ``SIGNOFF_MODE``),
``shift.sdc`` tests the first, and ``mbist.sdc`` sources ``func.sdc``. Each
mode is therefore read once on the final database with the tree built and
``SIGNOFF_MODE`` set, as sign-off reads it, and written back by
``write_sdc``. The copies have propagated clocks, no estimated ``evt_clk``
latency, and ``scan_en`` held at 0 in ``func`` and ``mbist``. Times are in
ns and capacitances in pF, the units of the kit's Liberty. The written
reasons for the exceptions stay in ``constraints/``.

DRC markers in the pad cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran the kit's DRC deck on run 37's GDS, with seal ring and fill,
and found no violation. It reads the kit's pad cells, bond pads and SRAMs as
black boxes and checks the spacing and shorts to their metal, but not their
inside. Where each bond pad meets its I/O cell, the deck marks the kit's
recommended rule Pad.fR, a metal exit length of at least 7.0 um from the
pad, on Metal2 to TopMetal2. Sign-off notes these 980 markers and does not
count them. Anyone who runs the kit's deck on the GDS will find the same
markers, all of them in a 4 um strip that begins 143 to 143.76 um inside
the die edge, along the inner edge of a bond pad.

The counts below are taken from run 37's own marker database
(``back.lyrdb`` in sign-off's ``drc`` folder), with each marker assigned to
the nearest bond pad of *Mandrel-MFD pad list and board timing*.

.. list-table:: Pad.fR markers by rule (run 37)
   :header-rows: 1
   :widths: 30 30 20 20

   * - Rule
     - Layer
     - Markers
     - Pads
   * - ``Pad.fR_M2``
     - Metal2
     - 563
     - 75
   * - ``Pad.fR_M3``
     - Metal3
     - 75
     - 75
   * - ``Pad.fR_M4``
     - Metal4
     - 75
     - 75
   * - ``Pad.fR_M5``
     - Metal5
     - 75
     - 75
   * - ``Pad.fR_TM1``
     - TopMetal1
     - 75
     - 75
   * - ``Pad.fR_TM2``
     - TopMetal2
     - 117
     - 75
   * - Total
     -
     - 980
     - 75

Every pad has one marker on each of Metal3 to TopMetal1. On Metal2 and
TopMetal2 the count depends only on the pad cell, as the next table shows.

.. list-table:: Pad.fR markers per pad (run 37)
   :header-rows: 1
   :widths: 28 10 14 20 14 14

   * - Pad cell
     - Pads
     - Metal2
     - Metal3 to TopMetal1, each
     - TopMetal2
     - Markers, all pads of the cell
   * - ``sg13g2_IOPadIn``
     - 30
     - 3
     - 1
     - 1
     - 240
   * - ``sg13g2_IOPadOut16mA``
     - 10
     - 6
     - 1
     - 1
     - 110
   * - ``sg13g2_IOPadOut4mA``
     - 7
     - 3
     - 1
     - 1
     - 56
   * - ``sg13g2_IOPadVdd``
     - 8
     - 24
     - 1
     - 4
     - 256
   * - ``sg13g2_IOPadVss``
     - 8
     - 4
     - 1
     - 1
     - 72
   * - ``sg13g2_IOPadIOVdd``
     - 6
     - 24
     - 1
     - 4
     - 192
   * - ``sg13g2_IOPadIOVss``
     - 6
     - 4
     - 1
     - 1
     - 54

The same run's well rules add 66 markers of NW.b1 (1.8 um of PWell between
NWell regions on different nets), all inside the outline of the
reciprocal-sigma table's macro, which is also a black box. Sign-off does not
count them either, and its report does not mention them.

Read-back
~~~~~~~~~

``make handoff-read`` runs the reads below, and ``make handoff`` ends with
it. Every read fails on its own checks and also on any warning or error of
the tool. The last column gives run 15's final database, read with two
threads.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View, read by
     - What must hold
     - Run 15
   * - LEF and Liberty, OpenROAD. A wrapper ``mandrel_board``, written from
       the netlist's port list, instantiates ``mandrel_chip`` and is linked
       against the technology LEF, the abstract and the three models, one
       corner each.
     - Every port of the netlist is a pin with a shape on TopMetal2, no pin
       is extra and every supply has pads. Each model holds every port with
       its direction, a setup check or clock tree path on every input and a
       clock-to-output arc on every output. Each clock-to-output at 10 pF
       falls from slow to typical to fast.
     - 47 signal pins, supplies with 8, 8, 6 and 6 pads, 107 arc sets in
       each model, delays as in the table below
   * - Netlist, SPEF and SDC, OpenROAD with the kit's LEF and slow-corner
       Liberty, one run per mode
     - Every instance has a Liberty cell. After ``read_spef``,
       ``report_parasitic_annotation`` leaves unannotated only the drivers
       of nets that join a port to its pad pin, where the bond pad covers
       the pin and there is no wire, and the clock tree's dummy loads,
       which drive no net. No driver is partly annotated. The mode's SDC
       defines its clocks.
     - 44,102 instances, 43,620 nets, 543 drivers unannotated (47 port
       nets, 496 dummy loads), none partly. Four clocks in ``func`` and
       ``mbist``, ``core_clk`` alone in ``shift``.
   * - Netlist with supply pins, OpenROAD
     - The same instances as the netlist without them, the four supply
       ports, and a supply connection on every instance
     - 44,102 instances, all connected
   * - GDS, KLayout (``klayout.db`` in ``$PYTHON_EXE``)
     - One top cell, ``mandrel_chip``, whose box equals the abstract's
       outline, and drawn metal of the pin's layer under every pin of the
       abstract
     - Box (0, 0) to (2,725.76, 2,725.76), 75 pin rectangles all on
       TopMetal2

The models give these clock-to-output delays at the 10 pF board load, each
from the clock pad with the clocks propagated (run 15, latest edge of
either direction).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Output
     - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``evt_clk``
     - ``core_clk``
     - 8.44
     - 5.30
     - 3.70
   * - ``evt_data[0]``
     - ``core_clk``
     - 8.02
     - 5.05
     - 3.56
   * - ``evt_valid``
     - ``core_clk``
     - 7.96
     - 5.00
     - 3.52
   * - ``ring_dout``
     - ``ring_clk``
     - 11.33
     - 7.15
     - 4.89
   * - ``ready``
     - ``core_clk``
     - 13.55
     - 8.60
     - 5.90
   * - ``overflow``
     - ``core_clk``
     - 12.99
     - 8.23
     - 5.68
   * - ``scan_out[0]``
     - ``core_clk``
     - 14.33
     - 9.12
     - 6.23

``make handoff-fault`` shows each read failing once on a bad copy of a
view. The abstract without the pin ``evt_valid`` fails ``lef_pins``, a fast
model with its timing groups removed fails ``lib_fast_1p32V_m40C``, the SPEF
cut off at a net halfway through leaves 21,674 more drivers unannotated and
fails ``parasitics``, and the abstract with ``evt_valid`` moved 100 um off
its bond pad fails ``gds_pins``.

On run 15 the views took about 63 s and the reads about 42 s, with two
threads. Timing models of the ``shift`` and ``mbist`` modes and a SPEF per
corner are not built, for the reasons above. The netlist with supply pins
is read only by OpenROAD, which links it against Liberty, and is not
simulated.
