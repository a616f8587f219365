# Mandrel-MFD, ORFS design configuration

MANDREL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MANDREL_SCRIPTS = $(MANDREL_ROOT)/flow/scripts
export MANDREL_SCRIPTS

export DESIGN_NAME = mandrel_chip
export DESIGN_NICKNAME = mandrel_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# kit views
PDK_ROOT ?= /opt/pdk
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

# The platform would add its own copies of the pad views once FOOTPRINT_TCL is
# set. We take every pad, SRAM and cell view from the kit instead.
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_GDS = $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
                        $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach m,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# design sources
MANDREL_RTL ?= $(sort $(wildcard $(MANDREL_ROOT)/rtl/*.sv))
MANDREL_SDC ?= $(MANDREL_ROOT)/constraints/func.sdc
export VERILOG_FILES = $(MANDREL_RTL)
export SDC_FILE = $(MANDREL_SDC)
export MANDREL_SDC

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8500
# sg13g2_buf_1 stays off every repair: the repairs before routing left it on
# 0.15 to 0.34 pF nets in run 17b (1 to 2.1 ns of slew on the worst path).
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_buf_1
export SYNTH_CANONICALIZE_TCL = $(MANDREL_SCRIPTS)/keep_pads.tcl

# floorplan
# Core box side in um. The die, the notch, the macro columns and the straps all
# follow from it.
export MANDREL_CORE_SIDE ?= 2000
# Seal ring offset, bond pad, pad cell and 40 um for the core ring make 360 um.
# It is rounded up to 362.88 um, a whole number of sites and rows, so that the
# core box starts on the cell grid.
export MANDREL_PAD_RING = 362.88
MANDREL_DIE_SIDE = $(shell awk 'BEGIN { print $(MANDREL_CORE_SIDE) + 2 * $(MANDREL_PAD_RING) }')
MANDREL_CORE_TOP = $(shell awk 'BEGIN { print $(MANDREL_CORE_SIDE) + $(MANDREL_PAD_RING) }')
export DIE_AREA = 0 0 $(MANDREL_DIE_SIDE) $(MANDREL_DIE_SIDE)
export CORE_AREA = $(MANDREL_PAD_RING) $(MANDREL_PAD_RING) $(MANDREL_CORE_TOP) $(MANDREL_CORE_TOP)

export IO_LENGTH = 180
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export FOOTPRINT_TCL = $(MANDREL_SCRIPTS)/pad_ring.tcl
export PRE_FLOORPLAN_TCL = $(MANDREL_SCRIPTS)/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(MANDREL_SCRIPTS)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# Signals route on Metal1 to Metal5, the router from Metal2 up, and TopMetal1
# and TopMetal2 carry only supplies and pad connections. fastroute.tcl sets
# the layers in the floorplan, and the database keeps them for every later stage.
export MAKE_TRACKS = $(MANDREL_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(MANDREL_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export MACRO_PLACEMENT_TCL = $(MANDREL_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 40 40

export PDN_TCL = $(MANDREL_SCRIPTS)/pdn.tcl

# Wire estimates scaled to what extraction gives the long nets (set_rc.tcl).
export LAYER_PARASITICS_FILE = $(MANDREL_SCRIPTS)/set_rc.tcl

# placement
export PLACE_DENSITY = 0.50
# Timing-driven: in run 17b the worst path crossed 0.5 mm of the core four
# times between pipe_req and the line writer's write enables. The placer's
# remove_buffers would strip the SRAM wrappers' hold delays, which
# global_place_pre.tcl holds for that step.
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(MANDREL_SCRIPTS)/global_place_pre.tcl
# The placer's own repair_design, kept once overflow falls below 1, removed
# 3,627 buffers in run 19, the 360 hold delays among them; they are put back
# after global placement (global_place_post.tcl). Undoing its changes
# instead (GPL_KEEP_OVERFLOW = 0) kept the delays, but in two runs of commit
# 8d3bf02 global routing then ended with 34 and 36 gcells of overflow in the
# passages beside the sigma table, and the incremental route after the
# stage's repair_design was still maze routing after 50 minutes.
# Slew and load are repaired to 80% of their limits, since long nets still
# came out of extraction above their estimates (set_rc.tcl) and run 17b
# missed the SRAM outputs' 64 fF by up to 24 fF.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(MANDREL_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(MANDREL_SCRIPTS)/place_repair.tcl
export MANDREL_SCAN_CHAINS = 4

# clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
# No non-default rule on clock nets. The tree builder's default gives the
# upper half of each tree's levels double spacing (232 nets on run 21's
# tree). Where a global route still met congestion, the router dropped that
# rule net by net (GRT-0273) and maze-routed again after each, so that
# every incremental route of runs 20 and 21 ran on for 20 to 70 minutes.
# The clock nets now take default spacing; their coupling is in extraction.
# The list repeats the stock flow's own arguments, which CTS_ARGS replaces.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MANDREL_SCRIPTS)/post_cts.tcl
# Clock buffers and flops behind a macro from their driver, by more than
# this much detour, move to their loads' side (clock_sides.tcl).
export CLOCK_MACRO_DETOUR_UM = 100
# Trunks from the clock pads to their trees' roots (clock_trunk.tcl). On
# the tree of trial 34t (placement estimate, slow corner, no derates) the
# core_clk root's output came at 1.462 ns with a buffer every 350 um, 1.403
# at 600, 1.431 at 800 and 1.557 at 1,200; with none, at 2.307 ns.
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING_UM = 600
export CLOCK_DELAY_BUFFER = sg13g2_buf_2
export CLOCK_SPLIT_BUFFER = sg13g2_buf_8
# Buffers for clock sinks on long wires, here and in the ECO. In run 34's
# first ECO round the output of an sg13g2_buf_4 at the end of a 0.254 pF
# leaf route came 0.360 ns after the leaf's (the route's wire and the cell),
# and its five write-data flops 0.26 ns above the register mean (3.291
# against 3.028 ns, slow corner, no derates). With sg13g2_buf_8 the same
# stage took 0.374 ns in trial 35t, so the wire sets it, not the cell.
export CLOCK_SINK_BUFFER = sg13g2_buf_8
export CLOCK_SINK_SLEW_NS = 0.2
export CLOCK_SINK_REACH_UM = 150
export SRAM_CLOCK_LEAD_NS = 0.25
export EVENT_PAD_BUFFER = sg13g2_buf_8
# The event registers' other loads behind one buffer, and the forwarded
# clock's delay ahead of its drive, about 0.1 ns a buffer at the slow corner
# (event_drive.tcl)
export EVENT_LOAD_BUFFER = sg13g2_buf_4
export EVENT_CLOCK_DELAY_BUFFERS = 8
export HOLD_SLACK_MARGIN = 0.05
# Run 17's global route read setup 1.2 ns below this stage (-0.05 to
# -1.28 ns), so the tree's repair leaves room for it.
export CTS_SETUP_MARGIN = 0.3
export SKIP_BUFFER_REMOVAL = 1

# global route
# repair_antennas runs in grt_finish.tcl with a margin on the kit's ratio.
# A few gcells of overflow are left to the detailed router, whose violations
# sign-off counts.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
# The stage's setup repair leaves out rebuffering, which strung 138 cells
# into chains of single-load buffers in run 16a (see setup_repair.tcl). The
# ECO repairs on extracted wires with rebuffering and removes its chains.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
# Setup is repaired with room, since sign-off's extraction still read run
# 17's routed chip 1.8 ns worse than this stage did.
export SETUP_SLACK_MARGIN = 0.2
export PRE_GLOBAL_ROUTE_TCL = $(MANDREL_SCRIPTS)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(MANDREL_SCRIPTS)/grt_finish.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 20

# detailed route
# ORFS's own antenna repair after routing finds the rows full of fill, so
# route_finish.tcl does it instead.
export PRE_DETAIL_ROUTE_TCL = $(MANDREL_SCRIPTS)/fill_cells.tcl
export POST_DETAIL_ROUTE_TCL = $(MANDREL_SCRIPTS)/route_finish.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Run 17b's ECO left 2 of 16 violations after 4 rounds (16, 5, 4, 2).
export ROUTE_ANTENNA_ROUNDS = 6

# eco
# The ECO repairs on extracted parasitics, where the flow's figures come
# within a few tens of ps of sign-off's. Run 15 left hold 24 ps short at
# sign-off with a margin of 20 ps, and run 17b's ECO, at 50 ps, read shift
# hold 66 ps short on its own extraction after routing, since it repairs
# the nets that it makes on estimates. Both margins cover that difference.
export ECO_HOLD_MARGIN = 0.10
export ECO_SETUP_MARGIN = 0.10
# The hold repairs see the nets changed in the round at this scale of the
# platform's wire figures (eco.tcl). On trial 27's first-round extraction,
# 370 sampled signal nets (one net in seven, 5 fF or more of estimated
# wire) came out at a median of 1.03 times the platform's placement
# estimate and 93% of them at 0.7 times or more; the reset pad's net
# rst_n_core at 0.72.
export ECO_HOLD_WIRE_SCALE = 0.7
# Clock pins are held to 150 ps at the typical corner, where wire-bound
# slews run about 10% below the slow corner's (run 16a: 292 and 317 ps).
export ECO_CLOCK_SLEW_NS = 0.13
# Clock nets routed over CLOCK_DETOUR_RATIO times their pins' half
# perimeter and CLOCK_DETOUR_UM beyond it can be routed again before the
# balancing (clock_reroute.tcl): 40 nets with 30.5 mm of wire over their
# spans in run 23's routed chip. Run 25 did so at 1.5 and 150 um; the
# incremental route took the core_clk trunk as far round as before (0.43
# against 0.48 pF) and one leaf of the line writer's gated tree farther,
# 13 clock pins over 150 ps at the typical corner. It is off (0).
export CLOCK_DETOUR_RATIO = 0
export CLOCK_DETOUR_UM = 150
# Register branches that capture a setup miss are aimed later on the routed
# tree by up to 0.3 ns, where the paths they launch keep 0.1 ns
# (clock_balance.tcl). Only the ECO aims so; the tree stage's wires are
# estimates.
export CLOCK_USEFUL_SKEW_NS = 0.3
export CLOCK_USEFUL_SKEW_MARGIN_NS = 0.1

# finishing
# The final report's IR analysis feeds the grid over every top strap, which
# reads far better than the pads allow. Sign-off analyses the drop from the
# pads, so the flow's own run is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
