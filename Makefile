# Mandrel-MFD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
WORK ?= build/flow
export FLOW_HOME PDK_ROOT
export TMPDIR := /tmp

CONFIG := $(CURDIR)/flow/config.mk
WORK_HOME := $(abspath $(WORK))
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/mandrel_chip/base
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/mandrel_chip/base
STAMPS := $(WORK_HOME)/stamps
SIGNOFF_CONFIG := signoff/mandrel_chip.toml

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

# Stage keys
# A stage's key hashes the previous stage's key, the content of its own input
# files, its settings in config.mk and any variable set on the command line.
# A stage runs again only when its key changes, never for a file date, so a
# setting must sit under the config heading of the first stage that reads it.
# The first key also holds the tool and kit versions.
TOOL_VERSIONS = { yosys -V; openroad -version; cat $(PDK_ROOT)/ihp-sg13g2/versions.txt; } 2>/dev/null
OVERRIDES := $(sort $(filter-out NUM_CORES=% WORK=%,$(MAKEOVERRIDES)))
section = awk -v from='$(1)' -v to='$(2)' 'BEGIN { on = from == "" } to != "" && $$0 == to { on = 0 } from != "" && $$0 == from { on = 1 } on' $(CONFIG)

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv) $(wildcard constraints/*)) $(MANDREL_RTL) $(MANDREL_SDC) \
               flow/scripts/keep_pads.tcl
FLOORPLAN_INPUTS = flow/scripts/pad_ring.tcl flow/scripts/keep_cells.tcl \
                   flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                   flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
                   flow/scripts/macro_place.tcl flow/scripts/pdn.tcl flow/scripts/set_rc.tcl
PLACE_INPUTS = flow/scripts/global_place_pre.tcl flow/scripts/global_place_post.tcl flow/scripts/capture_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/timing_summary.tcl
CTS_INPUTS = flow/scripts/post_cts.tcl flow/scripts/setup_repair.tcl flow/scripts/clock_nets.tcl flow/scripts/clock_sides.tcl flow/scripts/clock_trunk.tcl flow/scripts/clock_fanout.tcl flow/scripts/clock_balance.tcl \
             flow/scripts/modes.tcl flow/scripts/event_drive.tcl flow/scripts/timing_summary.tcl
GRT_INPUTS = flow/scripts/grt_prepare.tcl flow/scripts/grt_finish.tcl flow/scripts/grt_antennas.tcl flow/scripts/fastroute.tcl \
             flow/scripts/timing_summary.tcl
ROUTE_INPUTS = flow/scripts/fill_cells.tcl flow/scripts/route_finish.tcl flow/scripts/antenna_rounds.tcl
ECO_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/extract_corners.tcl flow/scripts/eco.tcl flow/scripts/clock_reroute.tcl flow/scripts/setup_repair.tcl flow/scripts/antenna_rounds.tcl flow/scripts/clock_nets.tcl flow/scripts/clock_balance.tcl \
             flow/scripts/modes.tcl flow/scripts/fastroute.tcl flow/scripts/timing_summary.tcl
FINAL_INPUTS =
GDS_INPUTS = flow/scripts/gds_finish.sh flow/scripts/layout_fill.py

# $(1) stage, $(2) previous stage, $(3) input files, $(4) and $(5) the config
# headings that open this stage's settings and the next stage's, $(6) result
# that must exist afterwards, $(7) command
define run_stage
	@mkdir -p $(STAMPS)
	@key=$$( { cat $(STAMPS)/$(2).key 2>/dev/null || $(TOOL_VERSIONS); \
	          for file in $(3); do echo "$$file"; cat "$$file"; done; \
	          $(call section,$(4),$(5)); \
	          echo '$(OVERRIDES)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(6) ] && [ "$$(cat $(STAMPS)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): unchanged, keeping $(6)"; \
	else \
	  rm -f $(STAMPS)/$(1).key; \
	  $(7); \
	  test -f $(6); \
	  echo "$$key" > $(STAMPS)/$(1).key; \
	fi
endef

.PHONY: synth floorplan place cts grt route eco final finish clocks pads ci check fault early bench model-test image final_image clean \
        signoff final-check scan-shift-final

# The settings above the floorplan heading (design, kit, sources and
# synthesis) all belong to synthesis.
synth:
	$(call run_stage,synth,none,$(SYNTH_INPUTS),,# floorplan,$(RESULTS)/1_synth.odb,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),# floorplan,# placement,$(RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	$(call run_stage,place,floorplan,$(PLACE_INPUTS),# placement,# clock tree,$(RESULTS)/3_place.odb,$(ORFS) do-place)

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),# clock tree,# global route,$(RESULTS)/4_cts.odb,$(ORFS) do-cts)

grt: cts
	$(call run_stage,grt,cts,$(GRT_INPUTS),# global route,# detailed route,$(RESULTS)/5_1_grt.odb,$(ORFS) do-5_1_grt && $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_antennas.tcl RUN_LOG_NAME_STEM=5_1_grt_antennas)

route: grt
	$(call run_stage,route,grt,$(ROUTE_INPUTS),# detailed route,# eco,$(RESULTS)/5_route.odb,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# ECO on the routed database (eco_extract.tcl, eco.tcl) in two rounds. The
# first balances the clock branches on the extracted tree and repairs; the
# second repairs again on the extraction of the first's routed result, without
# balancing (run 19b, flow's extraction: hold from -0.069 and -0.187 ns to
# +0.076 ns). It writes
# 6_1_fill.odb in place of ORFS's density fill step, since the kit needs no
# fill cells there. Runs 13 and 14 had a second round make setup worse, while
# the repairs judged the nets that they made without wires; since run 16 they
# are estimated from placement. Run 19's single round met hold with 0.1 ns to
# spare before routing and missed it by 0.069 ns (func) and 0.187 ns (shift)
# after.
eco_round = ECO_IN=$(1) ECO_OUT=$(2) $(ORFS) ECO_BALANCE_CLOCKS=$(3) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(2)
eco_extract = ECO_IN=$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)

eco: route
	$(call run_stage,eco,route,$(ECO_INPUTS),# eco,# finishing,$(RESULTS)/6_1_fill.odb,\
	  $(call eco_extract,5_route,5_4_eco_extract) && \
	  $(call eco_round,5_route,6_1_eco1,1) && \
	  $(call eco_extract,6_1_eco1,6_1_eco1_extract) && \
	  $(call eco_round,6_1_eco1,6_1_fill,0))

# ORFS's final report writes 6_final.odb, .def, .v and .spef, and its GDS
# merge the design with the kit's cells as 6_1_merged.gds.
final: eco
	$(call run_stage,final,eco,$(FINAL_INPUTS),# finishing,,$(RESULTS)/6_1_merged.gds,\
	  $(ORFS) do-6_final.sdc do-6_report elapsed do-klayout_tech do-klayout do-klayout_wrap do-gds-merged)

# seal ring and fill, in the design's own top cell
finish: final
	$(call run_stage,finish,final,$(GDS_INPUTS),# finishing,,$(RESULTS)/6_final.gds,\
	  flow/scripts/gds_finish.sh $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds)

# clock insertion, skew, slew and hold-buffer share of the latest database,
# and doc/clock_report.rst from them, written even where a figure misses
CLOCK_DB = $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb))
# The generated documents name the run, given in the environment as
# RUN_NAME, since a variable on make's command line enters the stage keys.
RUN_NAME ?= latest build
CLOCK_RUN ?= $(RUN_NAME)
CLOCK_COMMIT ?= $(shell git describe --always --dirty --exclude='*' 2>/dev/null)

clocks:
	status=0; \
	CLOCK_DB=$(CLOCK_DB) CLOCK_WORK=$(REPORTS)/clocks CLOCK_THREADS=4 CLOCK_JOBS=2 \
	  $(if $(wildcard $(RESULTS)/6_final.spef),CLOCK_SPEF=$(RESULTS)/6_final.spef) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	CLOCK_RUN='$(CLOCK_RUN)' CLOCK_COMMIT='$(CLOCK_COMMIT)' \
	  python3 scripts/clock_doc.py $(REPORTS)/clocks/clock_report.csv doc/clock_report.rst || status=1; \
	exit $$status

# pad list, bond table and board timing of the final database
PADS_DB ?= $(RESULTS)/6_final.odb
PADS_RUN ?= $(RUN_NAME)
PADS_COMMIT ?= $(shell git describe --always --dirty --exclude='*' 2>/dev/null)
PADS_OUT ?= doc/pads.rst

pads: finish
	PADS_DB=$(PADS_DB) PADS_SPEF=$(basename $(PADS_DB)).spef PADS_RUN="$(PADS_RUN)" PADS_COMMIT=$(PADS_COMMIT) \
	  PADS_WORK=$(REPORTS)/pads PADS_THREADS=2 PADS_OUT=$(abspath $(PADS_OUT)) \
	  openroad -python -no_splash -exit scripts/pad_table.py 2>&1 | grep -v 'ORD-0039'

# Checks
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

CHECK = CHECK_DB=$(RESULTS)/3_place.odb CHECK_VARS=$(WORK_HOME)/objects/ihp-sg13g2/mandrel_chip/base/vars.tcl \
        $(OPENROAD) scripts/check_floorplan.tcl

check: place
	$(ORFS) vars
	$(CHECK) | tee $(REPORTS)/check_floorplan.log

# The same check must fail on the placed database with one deliberate error
# made in memory: a line buffer moved out of its pair, a cell moved into the
# notch, two pads of different sides swapped.
FAULTS = move_line_buffer:macro_pairs cell_in_notch:notch_cells swap_pads:pad_sides

fault: place
	$(ORFS) vars
	for fault in $(FAULTS); do \
	  log=$(REPORTS)/check_fault_$${fault%%:*}.log; \
	  if CHECK_FAULT=$${fault%%:*} $(CHECK) > $$log 2>&1; then \
	    echo "check passed with fault $${fault%%:*}"; exit 1; \
	  fi; \
	  grep "FAIL $${fault##*:}" $$log; \
	done

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_place.odb

# sign-off
# The whole chain from the sources to the GDS, then signoff with every check
# in all modes, then the project's own checks on the same results and on
# their planted faults. Each runs even where one before it failed, and the
# target fails if any did. signoff's figures go to runs/signoff.csv.
OWN_CHECKS = xsim clocks pads em tm2 layers fill final-check scan-shift-final
OWN_FAULTS = xsim-fault scan-shift-fault clock-report-fault em-fault tm2-fault layers-fault fill-fault pads-fault handoff-fault fault

# The generated documents name the commit as it stood when the command
# began, before the run's own records changed the tree.
signoff: finish
	status=0; commit=$$(git describe --always --dirty --exclude='*' 2>/dev/null); \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || status=1; \
	for target in $(OWN_CHECKS) $(OWN_FAULTS); do \
	  echo "== $$target"; \
	  CLOCK_COMMIT="$$commit" PADS_COMMIT="$$commit" $(MAKE) --no-print-directory $$target || { echo "$$target FAILED"; status=1; }; \
	done; \
	exit $$status

# floorplan targets and scan chains on the final database
final-check: finish
	$(ORFS) vars
	CHECK_DB=$(RESULTS)/6_final.odb CHECK_STAGE=final CHECK_VARS=$(WORK_HOME)/objects/ihp-sg13g2/mandrel_chip/base/vars.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(REPORTS)/check_floorplan_final.log

scan-shift-final: finish
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(RESULTS)/6_final.odb

# Each partial run gets its own folder, because a run empties its folder.
# From the RTL freeze on, coverage runs with the bench.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

model-test:
	python3 -m pytest -q model/test_model.py

ci: model-test bench check fault early

image: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_IMAGE=$(REPORTS)/3_place.png \
	  openroad -no_init -no_splash -exit flow/scripts/save_layout.tcl

final_image: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_IMAGE=$(REPORTS)/6_final.png LAYOUT_PIXELS=800 \
	  openroad -no_init -no_splash -exit flow/scripts/save_layout.tcl

clean:
	rm -rf $(WORK_HOME)

# Own checks beside signoff
include scripts/checks.mk

# hand-off views of the final database
include scripts/handoff.mk
