# Hand-off views of the chip, each read back once as its user would

# The including makefile keeps its own default goal.
handoff_default_goal := $(.DEFAULT_GOAL)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
WORK ?= build/flow
RESULTS ?= $(abspath $(WORK))/results/ihp-sg13g2/mandrel_chip/base
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT

# The Makefile names the chip, release 1.6 unless CHIP says otherwise. On
# their own these targets take release 1.2.
CHIP ?= base
CHIP_RESULTS ?= $(RESULTS)

HANDOFF_DIR ?= build/handoff/$(CHIP)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# kit views
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_LEFS = $(HANDOFF_TECH_LEF) $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(HANDOFF_KIT)/sg13g2_io/lef/sg13g2_io.lef \
               $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lef/$(macro).lef)
HANDOFF_RULES ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules

# corner libraries
# $(1) standard cells, $(2) pads, $(3) SRAMs, each by the kit's own corner name
handoff_libs = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
               $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(macro)_$(3).lib)
HANDOFF_LIBS_slow_1p08V_125C = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ_1p20V_25C = $(call handoff_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# Slowest first, since the read-back expects every delay to fall along the list.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift mbist
HANDOFF_SUPPLIES = VDD VSS IOVDD IOVSS

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/mandrel_chip,.gds .lef .v _pwr.v .spef \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# From the Makefile the views follow the chip's own results, which its flow
# brings up to date. Results named on the command line are taken as they are.
HANDOFF_FLOW = $(if $(ORFS),$(if $(filter command line,$(origin CHIP_RESULTS)),,$(CHIP_FLOW)))

# Every step fails on a warning or error of the tool, and a read also on its
# own FAIL lines. A step that fails removes what it wrote, so that the next
# run makes it again.
# $(1) step, $(2) log, $(3) outputs, $(4) command
handoff_run = TIMEFORMAT="$(1): %R s"; time $(4) > $(HANDOFF_WORK)/$(2).log 2>&1 \
	      || { rm -f $(3); tail -n 30 $(HANDOFF_WORK)/$(2).log; echo "$(1) FAILED, see $(HANDOFF_WORK)/$(2).log"; exit 1; }; \
	      if grep '^\[\(WARNING\|ERROR\)' $(HANDOFF_WORK)/$(2).log; then rm -f $(3); echo "$(1) FAILED on the tool messages above"; exit 1; fi

# $(1) log, $(2) command
handoff_read = TIMEFORMAT="$(1): %R s"; time $(2) 2>&1 | tee $(HANDOFF_WORK)/$(1).log; \
	       if grep '^\[\(WARNING\|ERROR\)' $(HANDOFF_WORK)/$(1).log; then echo "FAIL $(1): tool messages above"; exit 1; fi

.PHONY: handoff handoff-read handoff-read-views handoff-read-netlist handoff-read-gds handoff-fault

handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-read

# GDS with pad ring, seal ring and fill
$(HANDOFF_DIR)/mandrel_chip.gds: $(CHIP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	TIMEFORMAT="gds: %R s"; time cp $< $@

# abstract and netlists
$(HANDOFF_DIR)/mandrel_chip.lef $(HANDOFF_DIR)/mandrel_chip.v $(HANDOFF_DIR)/mandrel_chip_pwr.v &: \
    $(CHIP_RESULTS)/6_final.odb scripts/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_run,abstract and netlists,abstract,$(HANDOFF_DIR)/mandrel_chip.lef $(HANDOFF_DIR)/mandrel_chip.v $(HANDOFF_DIR)/mandrel_chip_pwr.v,\
	  HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBS="$(HANDOFF_LIBS_typ_1p20V_25C)" \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl)

# parasitics
$(HANDOFF_DIR)/mandrel_chip.spef: $(CHIP_RESULTS)/6_final.odb $(HANDOFF_RULES) scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_run,spef,spef,$@,\
	  HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RULES=$(HANDOFF_RULES) \
	  $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl)

# constraints by mode
$(HANDOFF_DIR)/mandrel_chip_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) $(CHIP_RESULTS)/6_final.odb scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_run,sdc $*,sdc_$*,$@,\
	  HANDOFF_DB=$(CHIP_RESULTS)/6_final.odb HANDOFF_LIBS="$(HANDOFF_LIBS_typ_1p20V_25C)" \
	  HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)

# constraints of the timing models
# The models are written from the func constraints without the board's
# drivers and loads, since write_timing_model would count the clock port's
# driving cell into every arc. evt_clk is left out as well, because its
# generated clock on an output port gives that port an arc from itself. It
# then comes out as an output clocked by core_clk, like the event data.
$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF_DIR)/mandrel_chip_func.sdc
	@mkdir -p $(@D)
	awk '{ joined = previous ~ /\\$$/ || $$0 ~ /\\$$/; previous = $$0 } \
	     /^set_(driving_cell|load) |evt_clk/ { if (joined) { print "cannot drop line " NR; exit 1 } next } \
	     { print }' $< > $@ || { rm -f $@; exit 1; }

# timing models, one OpenROAD run a corner
$(HANDOFF_DIR)/mandrel_chip_%.lib: $(CHIP_RESULTS)/6_final.odb $(HANDOFF_DIR)/mandrel_chip.spef $(HANDOFF_WORK)/func_model.sdc \
    scripts/handoff_liberty.tcl
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "no kit libraries for the corner $*"; exit 1; }
	$(call handoff_run,liberty $*,liberty_$*,$@,\
	  HANDOFF_DB=$< HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$(HANDOFF_DIR)/mandrel_chip.spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_CORNER=$* HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl)

# read-back
handoff-read: handoff-read-views handoff-read-netlist handoff-read-gds

# $(1) abstract, $(2) folder of the timing models, $(3) folder for the wrapper
handoff_read_views = HANDOFF_NETLIST=$(HANDOFF_DIR)/mandrel_chip.v HANDOFF_WRAPPER=$(3)/mandrel_board.v \
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(1) HANDOFF_LIB_DIR=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_SUPPLIES="$(HANDOFF_SUPPLIES)" HANDOFF_STATIC_PORTS="test_mode scan_en" HANDOFF_BOARD_LOAD=10.0 \
	HANDOFF_REPORT_PORTS="evt_clk evt_data[0] evt_valid ring_dout ready overflow scan_out[0]" \
	$(HANDOFF_OPENROAD) scripts/handoff_read_views.tcl

# $(1) netlist, $(2) further settings
handoff_read_netlist = HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" \
	HANDOFF_NETLIST=$(1) $(2) $(HANDOFF_OPENROAD) scripts/handoff_read_netlist.tcl

handoff-read-views: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_read,read_views,$(call handoff_read_views,$(HANDOFF_DIR)/mandrel_chip.lef,$(HANDOFF_DIR),$(HANDOFF_WORK)))

handoff-read-netlist: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_read,read_netlist_$$mode,$(call handoff_read_netlist,$(HANDOFF_DIR)/mandrel_chip.v,\
	    HANDOFF_SPEF=$(HANDOFF_DIR)/mandrel_chip.spef HANDOFF_SDC=$(HANDOFF_DIR)/mandrel_chip_$$mode.sdc)); \
	done
	instances=$$(sed -n 's/^PASS cells: \([0-9]*\) instances.*/\1/p' $(HANDOFF_WORK)/read_netlist_func.log); \
	$(call handoff_read,read_netlist_pwr,$(call handoff_read_netlist,$(HANDOFF_DIR)/mandrel_chip_pwr.v,\
	  HANDOFF_SUPPLIES="$(HANDOFF_SUPPLIES)" HANDOFF_INSTANCES=$$instances))

handoff-read-gds: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_read,read_gds,$(PYTHON_EXE) scripts/handoff_read_gds.py $(HANDOFF_DIR)/mandrel_chip.gds $(HANDOFF_DIR)/mandrel_chip.lef)

# Each read must fail on one bad copy of a view: the abstract without the pin
# evt_valid, the fast timing model without its arcs, the SPEF cut off at a
# net halfway through, and the abstract with the pin evt_valid moved 100 um
# off its bond pad.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-fault: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/missing_pin $(HANDOFF_FAULT)/empty_model
	awk '/^  PIN evt_valid$$/ { skip = 1 } !skip { print } /^  END evt_valid$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/mandrel_chip.lef > $(HANDOFF_FAULT)/missing_pin/mandrel_chip.lef
	if $(call handoff_read_views,$(HANDOFF_FAULT)/missing_pin/mandrel_chip.lef,$(HANDOFF_DIR),$(HANDOFF_FAULT)/missing_pin) \
	   > $(HANDOFF_FAULT)/missing_pin.log 2>&1; then \
	  echo "views read passed without evt_valid"; exit 1; \
	fi
	grep '^FAIL lef_pins: .*evt_valid' $(HANDOFF_FAULT)/missing_pin.log
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mandrel_chip_$(corner).lib) $(HANDOFF_FAULT)/empty_model
	awk '/^      timing\(\) \{$$/ { skip = 1 } !skip { print } skip && /^      \}$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/mandrel_chip_fast_1p32V_m40C.lib > $(HANDOFF_FAULT)/empty_model/mandrel_chip_fast_1p32V_m40C.lib
	if $(call handoff_read_views,$(HANDOFF_DIR)/mandrel_chip.lef,$(HANDOFF_FAULT)/empty_model,$(HANDOFF_FAULT)/empty_model) \
	   > $(HANDOFF_FAULT)/empty_model.log 2>&1; then \
	  echo "views read passed with a fast model without arcs"; exit 1; \
	fi
	grep '^FAIL lib_fast_1p32V_m40C: 0 arc sets' $(HANDOFF_FAULT)/empty_model.log
	awk -v half=$$(( $$(wc -l < $(HANDOFF_DIR)/mandrel_chip.spef) / 2 )) \
	  'NR > half && /^\*D_NET / { exit } { print }' $(HANDOFF_DIR)/mandrel_chip.spef > $(HANDOFF_FAULT)/cut.spef
	if $(call handoff_read_netlist,$(HANDOFF_DIR)/mandrel_chip.v,HANDOFF_SPEF=$(HANDOFF_FAULT)/cut.spef) \
	   > $(HANDOFF_FAULT)/cut_spef.log 2>&1; then \
	  echo "netlist read passed with a SPEF cut in half"; exit 1; \
	fi
	grep '^FAIL parasitics: ' $(HANDOFF_FAULT)/cut_spef.log
	awk '/^  PIN evt_valid$$/ { move = 1 } move && $$1 == "RECT" { $$2 += 100; $$4 += 100 } /^  END evt_valid$$/ { move = 0 } { print }' \
	  $(HANDOFF_DIR)/mandrel_chip.lef > $(HANDOFF_FAULT)/moved_pin.lef
	if $(PYTHON_EXE) scripts/handoff_read_gds.py $(HANDOFF_DIR)/mandrel_chip.gds $(HANDOFF_FAULT)/moved_pin.lef \
	   > $(HANDOFF_FAULT)/moved_pin.log 2>&1; then \
	  echo "GDS read passed with evt_valid off its bond pad"; exit 1; \
	fi
	grep '^FAIL gds_pins: .*evt_valid' $(HANDOFF_FAULT)/moved_pin.log

.DEFAULT_GOAL := $(handoff_default_goal)
