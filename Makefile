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

# ORFS in a work home
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) \
       WORK_HOME=$(1) NUM_CORES=$(NUM_CORES)
ORFS = $(call orfs,$(WORK_HOME))

# ECO of release 1.2 (scripts/eco.mk)
ECO_WORK := build/eco1
ECO_HOME := $(abspath $(ECO_WORK)/flow)
ECO_RESULTS := $(ECO_HOME)/results/ihp-sg13g2/mandrel_chip/base
ECO_REPORTS := $(ECO_HOME)/reports/ihp-sg13g2/mandrel_chip/base
ECO_SIGNOFF_CONFIG := signoff/mandrel_chip_eco1.toml

# ECO of release 1.3, the spare cells (scripts/eco.mk)
ECO2_WORK := build/eco2
ECO2_HOME := $(abspath $(ECO2_WORK)/flow)
ECO2_RESULTS := $(ECO2_HOME)/results/ihp-sg13g2/mandrel_chip/base
ECO2_REPORTS := $(ECO2_HOME)/reports/ihp-sg13g2/mandrel_chip/base
ECO2_SIGNOFF_CONFIG := signoff/mandrel_chip_eco2.toml

# ECO of release 1.4, the saturating counters in metal (scripts/eco3.mk)
ECO3_WORK := build/eco3
ECO3_HOME := $(abspath $(ECO3_WORK)/flow)
ECO3_RESULTS := $(ECO3_HOME)/results/ihp-sg13g2/mandrel_chip/base
ECO3_REPORTS := $(ECO3_HOME)/reports/ihp-sg13g2/mandrel_chip/base
ECO3_SIGNOFF_CONFIG := signoff/mandrel_chip_eco3.toml

# ECO of release 1.5, the pipeline-reset acknowledge in metal (scripts/eco4.mk)
ECO4_WORK := build/eco4
ECO4_HOME := $(abspath $(ECO4_WORK)/flow)
ECO4_RESULTS := $(ECO4_HOME)/results/ihp-sg13g2/mandrel_chip/base
ECO4_REPORTS := $(ECO4_HOME)/reports/ihp-sg13g2/mandrel_chip/base
ECO4_SIGNOFF_CONFIG := signoff/mandrel_chip_eco4.toml

# Chip of the own checks and the hand-off views: CHIP=base is release 1.2,
# CHIP=eco1 release 1.3 (the scale enable), CHIP=eco2 release 1.4 (the
# spare cells), CHIP=eco3 release 1.5 (the saturating counters in metal)
# and CHIP=eco4 release 1.6 (the pipeline-reset acknowledge in metal). The
# earlier releases' generated documents stay in their reports, and doc/ gets
# release 1.6's. make signoff clears CHIP_FLOW in the
# environment for its own checks, since it has built every chip before them.
CHIP ?= eco4
ifeq ($(CHIP),base)
CHIP_HOME := $(WORK_HOME)
CHIP_NAME := mandrel_chip
CHIP_DESIGN := design.json
CHIP_SOURCES :=
CHIP_FLOW ?= finish
CHIP_DOCS := $(REPORTS)
else ifeq ($(CHIP),eco1)
CHIP_HOME := $(ECO_HOME)
CHIP_NAME := mandrel_chip-eco1
CHIP_DESIGN := $(ECO_WORK)/design.json
CHIP_SOURCES := eco-rtl
CHIP_FLOW ?= eco-finish
CHIP_DOCS := $(ECO_REPORTS)
else ifeq ($(CHIP),eco2)
CHIP_HOME := $(ECO2_HOME)
CHIP_NAME := mandrel_chip-eco2
CHIP_DESIGN := $(ECO_WORK)/design.json
CHIP_SOURCES := eco-rtl
CHIP_FLOW ?= eco2-finish
CHIP_DOCS := $(ECO2_REPORTS)
else ifeq ($(CHIP),eco3)
CHIP_HOME := $(ECO3_HOME)
CHIP_NAME := mandrel_chip-eco3
CHIP_DESIGN := $(ECO3_WORK)/design.json
CHIP_SOURCES := eco3-rtl
CHIP_FLOW ?= eco3-finish
CHIP_DOCS := $(ECO3_REPORTS)
else ifeq ($(CHIP),eco4)
CHIP_HOME := $(ECO4_HOME)
CHIP_NAME := mandrel_chip-eco4
CHIP_DESIGN := $(ECO4_WORK)/design.json
CHIP_SOURCES := eco4-rtl
CHIP_FLOW ?= eco4-finish
CHIP_DOCS := doc
else
$(error CHIP is base, eco1, eco2, eco3 or eco4, not $(CHIP))
endif
CHIP_RESULTS := $(CHIP_HOME)/results/ihp-sg13g2/mandrel_chip/base
CHIP_REPORTS := $(CHIP_HOME)/reports/ihp-sg13g2/mandrel_chip/base

# Stage keys
# A stage's key hashes the previous stage's key, the content of its own input
# files, its settings in config.mk and any variable set on the command line.
# A stage runs again only when its key changes, never for a file date, so a
# setting must sit under the config heading of the first stage that reads it.
# The first key also holds the tool and kit versions.
TOOL_VERSIONS = { yosys -V; openroad -version; cat $(PDK_ROOT)/ihp-sg13g2/versions.txt; } 2>/dev/null
OVERRIDES := $(sort $(filter-out NUM_CORES=% WORK=% CHIP=%,$(MAKEOVERRIDES)))
section = awk -v from='$(1)' -v to='$(2)' 'BEGIN { on = from == "" && to != "" } to != "" && $$0 == to { on = 0 } from != "" && $$0 == from { on = 1 } on' $(CONFIG)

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
# headings that open this stage's settings and the next stage's (both empty
# for none), $(6) result that must exist afterwards, $(7) command, $(8) folder
# of the stage's and the previous stage's keys if not $(STAMPS)
define run_stage
	@stamps=$(strip $(or $(8),$(STAMPS))); \
	mkdir -p $$stamps; \
	key=$$( { cat $$stamps/$(2).key 2>/dev/null || $(TOOL_VERSIONS); \
	          for file in $(3); do echo "$$file"; cat "$$file"; done; \
	          $(call section,$(4),$(5)); \
	          echo '$(OVERRIDES)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(6) ] && [ "$$(cat $$stamps/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): unchanged, keeping $(6)"; \
	else \
	  rm -f $$stamps/$(1).key; \
	  $(7); \
	  test -f $(6); \
	  echo "$$key" > $$stamps/$(1).key; \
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
# $(1) input, $(2) output, $(3) clock balancing 1 or 0, $(4) work home
eco_round = ECO_IN=$(1) ECO_OUT=$(2) $(call orfs,$(4)) ECO_BALANCE_CLOCKS=$(3) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$(2)
# $(1) input, $(2) log, $(3) work home
eco_extract = ECO_IN=$(1) $(call orfs,$(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)

eco: route
	$(call run_stage,eco,route,$(ECO_INPUTS),# eco,# finishing,$(RESULTS)/6_1_fill.odb,\
	  $(call eco_extract,5_route,5_4_eco_extract,$(WORK_HOME)) && \
	  $(call eco_round,5_route,6_1_eco1,1,$(WORK_HOME)) && \
	  $(call eco_extract,6_1_eco1,6_1_eco1_extract,$(WORK_HOME)) && \
	  $(call eco_round,6_1_eco1,6_1_fill,0,$(WORK_HOME)))

# ORFS's final report writes 6_final.odb, .def, .v and .spef, and its GDS
# merge the design with the kit's cells as 6_1_merged.gds.
final: eco
	$(call run_stage,final,eco,$(FINAL_INPUTS),# finishing,,$(RESULTS)/6_1_merged.gds,\
	  $(ORFS) do-6_final.sdc do-6_report elapsed do-klayout_tech do-klayout do-klayout_wrap do-gds-merged)

# seal ring and fill, in the design's own top cell
finish: final
	$(call run_stage,finish,final,$(GDS_INPUTS),# finishing,,$(RESULTS)/6_final.gds,\
	  flow/scripts/gds_finish.sh $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds)

# clock insertion, skew, slew and hold-buffer share of the chip's latest
# database, and its clock report from them, written even where a figure misses
CLOCK_DB = $(lastword $(wildcard $(CHIP_RESULTS)/4_cts.odb $(CHIP_RESULTS)/6_final.odb))
# The generated documents name the run, given in the environment as
# RUN_NAME, since a variable on make's command line enters the stage keys.
RUN_NAME ?= latest build
CLOCK_RUN ?= $(RUN_NAME)
CLOCK_COMMIT ?= $(shell git describe --always --dirty --exclude='*' 2>/dev/null)

clocks:
	status=0; \
	CLOCK_DB=$(CLOCK_DB) CLOCK_WORK=$(CHIP_REPORTS)/clocks CLOCK_THREADS=4 CLOCK_JOBS=2 \
	  $(if $(wildcard $(CHIP_RESULTS)/6_final.spef),CLOCK_SPEF=$(CHIP_RESULTS)/6_final.spef) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	CLOCK_RUN='$(CLOCK_RUN)' CLOCK_COMMIT='$(CLOCK_COMMIT)' \
	  python3 scripts/clock_doc.py $(CHIP_REPORTS)/clocks/clock_report.csv $(CHIP_DOCS)/clock_report.rst || status=1; \
	exit $$status

# pad list, bond table and board timing of the final database
PADS_DB ?= $(CHIP_RESULTS)/6_final.odb
PADS_RUN ?= $(RUN_NAME)
PADS_COMMIT ?= $(shell git describe --always --dirty --exclude='*' 2>/dev/null)
PADS_OUT ?= $(CHIP_DOCS)/pads.rst

pads: $(CHIP_FLOW)
	PADS_DB=$(PADS_DB) PADS_SPEF=$(basename $(PADS_DB)).spef PADS_RUN="$(PADS_RUN)" PADS_COMMIT=$(PADS_COMMIT) \
	  PADS_WORK=$(CHIP_REPORTS)/pads PADS_THREADS=2 PADS_OUT=$(abspath $(PADS_OUT)) \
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
# notch, two pads of different sides swapped. The ECO has no placement of
# its own, so its faults go into its final database.
FAULTS = move_line_buffer:macro_pairs cell_in_notch:notch_cells swap_pads:pad_sides
ifeq ($(CHIP),base)
FAULT_FLOW = place
FAULT_CHECK = $(CHECK)
else
FAULT_FLOW = $(CHIP_FLOW)
FAULT_CHECK = CHECK_DB=$(CHIP_RESULTS)/6_final.odb CHECK_STAGE=final \
              CHECK_VARS=$(CHIP_HOME)/objects/ihp-sg13g2/mandrel_chip/base/vars.tcl $(OPENROAD) scripts/check_floorplan.tcl
endif

fault: $(FAULT_FLOW)
	$(call orfs,$(CHIP_HOME)) vars
	for fault in $(FAULTS); do \
	  log=$(CHIP_REPORTS)/check_fault_$${fault%%:*}.log; \
	  if CHECK_FAULT=$${fault%%:*} $(FAULT_CHECK) > $$log 2>&1; then \
	    echo "check passed with fault $${fault%%:*}"; exit 1; \
	  fi; \
	  grep "FAIL $${fault##*:}" $$log; \
	done

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_place.odb

# floorplan targets and scan chains on the final database
final-check: $(CHIP_FLOW)
	$(call orfs,$(CHIP_HOME)) vars
	CHECK_DB=$(CHIP_RESULTS)/6_final.odb CHECK_STAGE=final CHECK_VARS=$(CHIP_HOME)/objects/ihp-sg13g2/mandrel_chip/base/vars.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(CHIP_REPORTS)/check_floorplan_final.log

scan-shift-final: $(CHIP_FLOW)
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(CHIP_RESULTS)/6_final.odb

# sign-off
# Release 1.2 from the sources to the GDS, then its signoff run beside the ECO
# stages, each ECO's signoff run as soon as its GDS is there (ECO 2 starts
# from ECO 1's database and ECO 3 from ECO 2's), and the project's own checks
# and their planted faults on each chip as soon as its signoff run has ended,
# beside the later stages and the other chips' parts. Each chip's part writes
# its own log, which the target prints when the part ends, after the stages.
# The formal proofs of the two functional changes run beside release 1.2's
# flow. Each part runs even where one before it failed, and the target fails
# if any did. Every signoff run writes its figures to runs/signoff.csv when it
# ends, and the target fails if any chip's rows are missing afterwards.
OWN_CHECKS = xsim clocks pads em tm2 layers fill final-check scan-shift-final
OWN_FAULTS = xsim-fault scan-shift-fault clock-report-fault em-fault tm2-fault layers-fault fill-fault pads-fault handoff-fault fault
SPARE_CHECKS = spares spares-fault spare-fault
METAL_CHECKS = spares-used-fault eco3-compare-fault eco3-taps-fault eco3-fix-check-fault
FLOP_FIX_CHECKS = spares-used-fault eco4-compare-fault eco4-fix-check-fault
PROOFS = mutant-proof mutant-proof-fault saturation-proof saturation-proof-fault saturation-mutants

# Threads of the parallel parts on 15 cores. A signoff run's time is mostly
# its DRC, so five threads serve it, and up to three run beside the ECO
# stages.
SIGNOFF_JOBS ?= 5
ECO_JOBS ?= 6
PROOF_JOBS ?= 4
PART_LOGS = build/logs

# shell function that runs one part and prints its wall time
TIMED = timed() { \
	  local part=$$1 start=$$SECONDS result=0; shift; \
	  "$$@" || result=1; \
	  local seconds=$$(( SECONDS - start )); \
	  echo "== $$part: $$(( seconds / 60 )) min $$(( seconds % 60 )) s, $$( [ $$result = 0 ] && echo passed || echo FAILED)"; \
	  return $$result; \
	}

# The generated documents name the commit as it stood when the command
# began, before the run's own records changed the tree.
signoff:
	@status=0; commit=$$(git describe --always --dirty --exclude='*' 2>/dev/null); start=$$SECONDS; \
	mkdir -p $(PART_LOGS); \
	$(TIMED); \
	own_checks() { \
	  local failed=0 chip=$$1; shift; \
	  for target in "$$@"; do \
	    echo "== $$chip $$target"; \
	    CHIP_FLOW= CLOCK_COMMIT="$$commit" PADS_COMMIT="$$commit" \
	      $(MAKE) --no-print-directory $$target CHIP=$$chip NUM_CORES=$(SIGNOFF_JOBS) || { echo "$$target FAILED"; failed=1; }; \
	  done; \
	  return $$failed; \
	}; \
	signoff_part() { \
	  timed "$$1 signoff" signoff run $$2 -j $(SIGNOFF_JOBS) --record > $(PART_LOGS)/signoff_$$3.log 2>&1; \
	}; \
	chip_part() { \
	  local failed=0 release=$$1 config=$$2 chip=$$3; shift 3; \
	  { signoff_part "$$release" $$config $$chip || failed=1; \
	    cat $(PART_LOGS)/signoff_$$chip.log; \
	    timed "$$release own checks" own_checks $$chip "$$@" || failed=1; \
	  } > $(PART_LOGS)/chip_$$chip.log 2>&1; \
	  return $$failed; \
	}; \
	chip_result() { \
	  local failed=0; \
	  wait $$1 || failed=1; \
	  cat $(PART_LOGS)/chip_$$2.log; \
	  return $$failed; \
	}; \
	proofs() { \
	  local failed=0 target; \
	  for target in $(PROOFS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || { echo "$$target FAILED"; failed=1; }; \
	  done; \
	  return $$failed; \
	}; \
	timed "proofs" proofs > $(PART_LOGS)/proofs.log 2>&1 & proof=$$!; \
	eco1=; eco2=; eco3=; eco4=; \
	if timed "release 1.2 flow" $(MAKE) --no-print-directory finish; then \
	  chip_part "release 1.2" $(SIGNOFF_CONFIG) base $(OWN_CHECKS) $(OWN_FAULTS) & base=$$!; \
	  if timed "ECO 1 stages" $(MAKE) --no-print-directory eco-finish NUM_CORES=$(ECO_JOBS); then \
	    chip_part "release 1.3" $(ECO_SIGNOFF_CONFIG) eco1 $(OWN_CHECKS) $(OWN_FAULTS) & eco1=$$!; \
	    if timed "ECO 2 stages" $(MAKE) --no-print-directory eco2-finish NUM_CORES=$(ECO_JOBS); then \
	      chip_part "release 1.4" $(ECO2_SIGNOFF_CONFIG) eco2 $(OWN_CHECKS) $(OWN_FAULTS) $(SPARE_CHECKS) & eco2=$$!; \
	      if timed "ECO 3 stages" $(MAKE) --no-print-directory eco3-finish eco3-synth NUM_CORES=$(ECO_JOBS); then \
	        chip_part "release 1.5" $(ECO3_SIGNOFF_CONFIG) eco3 $(OWN_CHECKS) $(OWN_FAULTS) $(SPARE_CHECKS) $(METAL_CHECKS) & eco3=$$!; \
	        if timed "ECO 4 stages" $(MAKE) --no-print-directory eco4-finish eco4-synth NUM_CORES=$(ECO_JOBS); then \
	          chip_part "release 1.6" $(ECO4_SIGNOFF_CONFIG) eco4 $(OWN_CHECKS) $(OWN_FAULTS) $(SPARE_CHECKS) $(FLOP_FIX_CHECKS) & eco4=$$!; \
	        else \
	          echo "== release 1.6 signoff: not run, ECO 4's database is not built"; status=1; \
	        fi; \
	      else \
	        echo "== release 1.5 and 1.6 signoff: not run, ECO 3's database is not built"; status=1; \
	      fi; \
	    else \
	      echo "== release 1.4 to 1.6 signoff: not run, ECO 2's database is not built"; status=1; \
	    fi; \
	  else \
	    echo "== release 1.3 to 1.6 signoff: not run, ECO 1's database is not built"; status=1; \
	  fi; \
	  chip_result $$base base || status=1; \
	else \
	  echo "== signoff: not run, release 1.2 is not built"; status=1; \
	fi; \
	if [ -n "$$eco1" ]; then \
	  chip_result $$eco1 eco1 || status=1; \
	fi; \
	if [ -n "$$eco2" ]; then \
	  chip_result $$eco2 eco2 || status=1; \
	fi; \
	if [ -n "$$eco3" ]; then \
	  chip_result $$eco3 eco3 || status=1; \
	fi; \
	if [ -n "$$eco4" ]; then \
	  chip_result $$eco4 eco4 || status=1; \
	fi; \
	wait $$proof || status=1; \
	cat $(PART_LOGS)/proofs.log; \
	for name in mandrel_chip mandrel_chip-eco1 mandrel_chip-eco2 mandrel_chip-eco3 mandrel_chip-eco4; do \
	  grep -q "^$$name," runs/signoff.csv || { echo "runs/signoff.csv has no row for $$name"; status=1; }; \
	done; \
	echo "== make signoff: $$(( (SECONDS - start) / 60 )) min"; \
	exit $$status

# Each partial run gets its own folder, because a run empties its folder.
# From the RTL freeze on, coverage runs with the bench.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

model-test:
	python3 -m pytest -q model/test_model.py

# CI
# The function checks of release 1.2 and of ECO 1 run side by side, with
# the threads split between them, beside release 1.2's flow through
# placement with its checks. ECO 2 changes no function, so its lock check
# # follows ECO 1's function checks, and so does ECO 3's. Release 1.5's bench,
# mutants, coverage and proofs run in make signoff only, so that CI keeps to
# its time.
CI_JOBS = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

ci: model-test
	@status=0; \
	mkdir -p $(PART_LOGS); \
	$(TIMED); \
	timed "release 1.2 function checks" $(MAKE) --no-print-directory bench NUM_CORES=$(CI_JOBS) \
	  > $(PART_LOGS)/ci_bench.log 2>&1 & bench=$$!; \
	{ timed "ECO 1 function checks" $(MAKE) --no-print-directory eco-bench NUM_CORES=$(CI_JOBS) && \
	  timed "ECO 2 lock" $(MAKE) --no-print-directory eco2-lock && \
	  timed "ECO 3 lock" $(MAKE) --no-print-directory eco3-lock && \
	  timed "ECO 4 lock" $(MAKE) --no-print-directory eco4-lock; } \
	  > $(PART_LOGS)/ci_eco_bench.log 2>&1 & eco_bench=$$!; \
	timed "release 1.2 placement and its checks" $(MAKE) --no-print-directory check fault early CHIP=base || status=1; \
	wait $$bench || status=1; \
	cat $(PART_LOGS)/ci_bench.log; \
	wait $$eco_bench || status=1; \
	cat $(PART_LOGS)/ci_eco_bench.log; \
	exit $$status

image: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_IMAGE=$(REPORTS)/3_place.png \
	  openroad -no_init -no_splash -exit flow/scripts/save_layout.tcl

final_image: $(CHIP_FLOW)
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(CHIP_RESULTS)/6_final.odb LAYOUT_IMAGE=$(CHIP_REPORTS)/6_final.png LAYOUT_PIXELS=800 \
	  openroad -no_init -no_splash -exit flow/scripts/save_layout.tcl

clean:
	rm -rf $(WORK_HOME) $(ECO_WORK) $(ECO2_WORK) $(ECO3_WORK) $(ECO4_WORK)

# ECO stages
include scripts/eco.mk
include scripts/eco3.mk
include scripts/eco4.mk

# Own checks beside signoff
include scripts/checks.mk

# hand-off views of the final database
include scripts/handoff.mk
