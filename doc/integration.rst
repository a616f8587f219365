Mandrel-MFD integration notes
=============================

Mandrel-MFD is delivered as a full chip on a die of 2,725.76 um square (a
2,000 um core box with the pad ring, as placed in run 04), with 75 bonded
pads in an 80-lead QFN. The outline is fixed at RTL freeze. A scanner uses
four chips side by side, each with its own pixel input and event output, and
one register ring through all four. What the chip does at its pads and
registers is defined in *Mandrel-MFD interface*. These notes give what the
board and the package need on top of it.

Supplies
--------

The core runs from 1.2 V on ``VDD`` and ``VSS`` (eight pads each), and the
pad ring from 3.3 V on ``IOVDD`` and ``IOVSS`` (six pads each). Every signal
pad works at 3.3 V CMOS levels. All 28 supply pads must be bonded and
decoupled, because the IR-drop budget assumes that the current is fed at
every pad. The ten event pads (16 mA outputs into 10 pF) switch together, so
the two I/O pairs beside them on the south side need their decoupling close
to the package.

Pad list
--------

Pads are numbered counter-clockwise in top view, starting at the north end of
the west side, and lead numbers follow the same rule with 20 leads a side.
The east side has 17 pads and the north side 18, so leads 58 to 62 at the
northeast corner are left unconnected. The flow places the pads of each side
in this order: west from pad 20 up to pad 1 (south to north), south from 21
to 40 (west to east), east from 41 to 57 (south to north), and north from 75
down to 58 (west to east). On the west and south sides the pad cells are
spread evenly between the corner cells. On the north and east sides the pads
from the first I/O supply pad on are spread over the stretch that faces the
empty northeast corner of the core, and the others evenly over the rest.

The order follows a few rules. ``pix_clk`` is in the middle of the west side
with the west core ``VDD`` pad below it, so the clock has a quiet neighbour.
``evt_clk`` is in the middle of the south side and of the event pads, with an
I/O pair on each side of the event group. ``core_clk`` is the westmost pad of
the north side, next to a core pair. The I/O pairs of the north and east
sides sit on the stretches that face the empty northeast corner of the core,
which leaves the other stretches for signals and core supply. Every core pair
has its ``VDD`` and ``VSS`` pads next to each other.

===  ====  =====  ==================  ==============  ===================
Pad  Lead  Side   Instance            Port            Cell
===  ====  =====  ==================  ==============  ===================
1    1     west   pad_pix_data_15     pix_data[15]    sg13g2_IOPadIn
2    2     west   pad_pix_data_14     pix_data[14]    sg13g2_IOPadIn
3    3     west   pad_pix_data_13     pix_data[13]    sg13g2_IOPadIn
4    4     west   pad_pix_data_12     pix_data[12]    sg13g2_IOPadIn
5    5     west   pad_pix_data_11     pix_data[11]    sg13g2_IOPadIn
6    6     west   pad_pix_data_10     pix_data[10]    sg13g2_IOPadIn
7    7     west   pad_pix_data_9      pix_data[9]     sg13g2_IOPadIn
8    8     west   pad_pix_line_start  pix_line_start  sg13g2_IOPadIn
9    9     west   pad_pix_valid       pix_valid       sg13g2_IOPadIn
10   10    west   pad_pix_clk         pix_clk         sg13g2_IOPadIn
11   11    west   pad_vdd_w0          VDD             sg13g2_IOPadVdd
12   12    west   pad_pix_data_8      pix_data[8]     sg13g2_IOPadIn
13   13    west   pad_pix_data_7      pix_data[7]     sg13g2_IOPadIn
14   14    west   pad_pix_data_6      pix_data[6]     sg13g2_IOPadIn
15   15    west   pad_pix_data_5      pix_data[5]     sg13g2_IOPadIn
16   16    west   pad_pix_data_4      pix_data[4]     sg13g2_IOPadIn
17   17    west   pad_pix_data_3      pix_data[3]     sg13g2_IOPadIn
18   18    west   pad_pix_data_2      pix_data[2]     sg13g2_IOPadIn
19   19    west   pad_pix_data_1      pix_data[1]     sg13g2_IOPadIn
20   20    west   pad_pix_data_0      pix_data[0]     sg13g2_IOPadIn
21   21    south  pad_vdd_s0          VDD             sg13g2_IOPadVdd
22   22    south  pad_vss_s0          VSS             sg13g2_IOPadVss
23   23    south  pad_iovdd_s0        IOVDD           sg13g2_IOPadIOVdd
24   24    south  pad_iovss_s0        IOVSS           sg13g2_IOPadIOVss
25   25    south  pad_evt_valid       evt_valid       sg13g2_IOPadOut16mA
26   26    south  pad_evt_data_7      evt_data[7]     sg13g2_IOPadOut16mA
27   27    south  pad_evt_data_6      evt_data[6]     sg13g2_IOPadOut16mA
28   28    south  pad_evt_data_5      evt_data[5]     sg13g2_IOPadOut16mA
29   29    south  pad_evt_data_4      evt_data[4]     sg13g2_IOPadOut16mA
30   30    south  pad_evt_clk         evt_clk         sg13g2_IOPadOut16mA
31   31    south  pad_evt_data_3      evt_data[3]     sg13g2_IOPadOut16mA
32   32    south  pad_evt_data_2      evt_data[2]     sg13g2_IOPadOut16mA
33   33    south  pad_evt_data_1      evt_data[1]     sg13g2_IOPadOut16mA
34   34    south  pad_evt_data_0      evt_data[0]     sg13g2_IOPadOut16mA
35   35    south  pad_iovss_s1        IOVSS           sg13g2_IOPadIOVss
36   36    south  pad_iovdd_s1        IOVDD           sg13g2_IOPadIOVdd
37   37    south  pad_vss_s1          VSS             sg13g2_IOPadVss
38   38    south  pad_vdd_s1          VDD             sg13g2_IOPadVdd
39   39    south  pad_vss_s2          VSS             sg13g2_IOPadVss
40   40    south  pad_vdd_s2          VDD             sg13g2_IOPadVdd
41   41    east   pad_vss_e0          VSS             sg13g2_IOPadVss
42   42    east   pad_vdd_e0          VDD             sg13g2_IOPadVdd
43   43    east   pad_scan_in_0       scan_in[0]      sg13g2_IOPadIn
44   44    east   pad_scan_out_0      scan_out[0]     sg13g2_IOPadOut4mA
45   45    east   pad_scan_in_1       scan_in[1]      sg13g2_IOPadIn
46   46    east   pad_scan_out_1      scan_out[1]     sg13g2_IOPadOut4mA
47   47    east   pad_vss_e1          VSS             sg13g2_IOPadVss
48   48    east   pad_scan_in_2       scan_in[2]      sg13g2_IOPadIn
49   49    east   pad_scan_out_2      scan_out[2]     sg13g2_IOPadOut4mA
50   50    east   pad_scan_in_3       scan_in[3]      sg13g2_IOPadIn
51   51    east   pad_scan_out_3      scan_out[3]     sg13g2_IOPadOut4mA
52   52    east   pad_test_mode       test_mode       sg13g2_IOPadIn
53   53    east   pad_scan_en         scan_en         sg13g2_IOPadIn
54   54    east   pad_iovdd_e0        IOVDD           sg13g2_IOPadIOVdd
55   55    east   pad_iovss_e0        IOVSS           sg13g2_IOPadIOVss
56   56    east   pad_iovdd_e1        IOVDD           sg13g2_IOPadIOVdd
57   57    east   pad_iovss_e1        IOVSS           sg13g2_IOPadIOVss
58   63    north  pad_iovss_n1        IOVSS           sg13g2_IOPadIOVss
59   64    north  pad_iovdd_n1        IOVDD           sg13g2_IOPadIOVdd
60   65    north  pad_vdd_n2          VDD             sg13g2_IOPadVdd
61   66    north  pad_vss_n2          VSS             sg13g2_IOPadVss
62   67    north  pad_iovss_n0        IOVSS           sg13g2_IOPadIOVss
63   68    north  pad_iovdd_n0        IOVDD           sg13g2_IOPadIOVdd
64   69    north  pad_ring_dout       ring_dout       sg13g2_IOPadOut4mA
65   70    north  pad_ring_load       ring_load       sg13g2_IOPadIn
66   71    north  pad_ring_din        ring_din        sg13g2_IOPadIn
67   72    north  pad_ring_clk        ring_clk        sg13g2_IOPadIn
68   73    north  pad_vdd_n1          VDD             sg13g2_IOPadVdd
69   74    north  pad_vss_n1          VSS             sg13g2_IOPadVss
70   75    north  pad_overflow        overflow        sg13g2_IOPadOut4mA
71   76    north  pad_ready           ready           sg13g2_IOPadOut4mA
72   77    north  pad_rst_n           rst_n           sg13g2_IOPadIn
73   78    north  pad_vdd_n0          VDD             sg13g2_IOPadVdd
74   79    north  pad_vss_n0          VSS             sg13g2_IOPadVss
75   80    north  pad_core_clk        core_clk        sg13g2_IOPadIn
===  ====  =====  ==================  ==============  ===================

Board timing
------------

The chip is timed against these assumptions at its pads. Every output is
timed into 10 pF, and a larger board load needs a new check.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Reference
     - Assumption
   * - ``core_clk``
     - (clock)
     - 117.5 MHz in use (the chip is timed at 8.5 ns), 25 MHz in scan shift
   * - ``pix_clk``
     - (clock)
     - 50 MHz from the detector, running from before ``rst_n`` is released
   * - ``pix_data[15:0]``, ``pix_valid``, ``pix_line_start``
     - each edge of ``pix_clk``
     - change 1.0 ns at least and 5.0 ns at most after the edge, including
       the board skew to ``pix_clk``
   * - ``evt_data[7:0]``, ``evt_valid``
     - rising edge of ``evt_clk`` at the receiver
     - the receiver needs at most 7.5 ns of setup and 1.5 ns of hold,
       board skew included. The chip changes them where ``evt_clk`` falls.
   * - ``ring_clk``
     - (clock)
     - 12.5 MHz at most, shared by the four chips
   * - ``ring_din``, ``ring_load``
     - rising edge of ``ring_clk`` at the chip
     - change 0 ns at least and 36 ns at most after the edge
   * - ``ring_dout``
     - rising edge of ``ring_clk``
     - the board and the next chip need at most 40 ns. The chip changes it
       about 4 to 11 ns after the edge (estimate, fast to slow corner).
   * - ``rst_n``
     - asynchronous
     - low for at least 160 ns with every clock running
   * - ``ready``, ``overflow``
     - asynchronous status
     - levels with no timing relation to a board clock, read through a
       synchroniser. Lines may start 60 ns after ``ready`` rises.
   * - ``test_mode``, ``scan_en``
     - static
     - tied low in use
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - tester only. ``scan_in`` may be tied low, and ``scan_out`` left open.
   * - Data, control and scan inputs in test (``test_mode`` high)
     - rising edge of ``core_clk`` at the chip, 40 ns period
     - changes 2 ns at least and 10 ns at most after the edge
   * - Every output in test (``test_mode`` high)
     - rising edge of ``core_clk`` at the chip
     - strobed 4 ns before the next edge, with no hold after it

Every clock must run without interruption for at least two ``ring_clk``
periods before ``rst_n`` is released. A stopped ``pix_clk`` keeps the pixel
side in reset, and ``ready`` then stays low, so the detector must not wait
for ``ready`` before it starts its clock. Acceptance of pixels lags ``ready``
by up to three rising edges of ``pix_clk`` at either end, as described in
*Mandrel-MFD interface*, section Ready and accept.

Since ``ring_din`` may change as early as the ``ring_clk`` edge at the
receiving chip, the clock must not reach a chip later than its upstream
neighbour by more than the neighbour's earliest output change, less the
flight time. Routing ``ring_clk`` from the last chip of the chain back toward
the first gives every receiver its edge first, which keeps that margin. The
setup side has more than 40 ns to spare.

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
command, the host sends one more frame. With 129 edges per frame every
response is done.

Power-up and table load
-----------------------

#. Hold ``rst_n`` low, with ``test_mode`` and ``scan_en`` low, while both
   supplies come up.
#. Start ``core_clk``, ``pix_clk`` and ``ring_clk``, and keep ``rst_n`` low
   for at least two ``ring_clk`` periods of running clocks.
#. Release ``rst_n``.
#. Read ``ID`` from every chip (0x4D46) to check the chain.
#. Write ``PAD_VALUE``, ``CFAR_SCALE`` and ``SCORE_FLOOR`` where the reset
   values do not suit.
#. Write the 512 reciprocal-sigma entries to addresses 0x1000 to 0x11FF.
   One frame carries one entry for each chip, so all four tables load
   together in 512 frames, 512 x 129 x 80 ns = 5.3 ms at 12.5 MHz.
#. Set ``CONTROL.table_loaded``.
#. Wait for ``ready``, then start the first line.

A chip reset keeps the table contents but clears ``table_loaded``, so the
host can skip the table write and go straight to setting the bit. A memory
BIST overwrites the table, and the table must be written again after it.
The table can also be rewritten during traffic, entry by entry.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. Figures marked
(estimate) in these notes are replaced by the sign-off figures before
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - View
     - Contents
     - Use
   * - GDS
     - The full chip with pad ring, bond pads, seal ring and fill
     - Mask data, bond diagram
   * - LEF
     - Abstract of ``mandrel_chip``, die outline and bond pads
     - Package and system integration
   * - Liberty
     - Timing model of ``mandrel_chip`` at the slow, typical and fast corners
     - Board and system timing
   * - Netlist
     - Final gate-level Verilog of ``mandrel_chip``, pad cells included
     - Gate-level simulation, equivalence
   * - SPEF
     - Parasitics extracted from the routed chip, per corner
     - Timing of the netlist
   * - SDC
     - Constraints for the ``func``, ``shift`` and ``mbist`` modes
     - Timing of the netlist with the SPEF
