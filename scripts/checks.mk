# Own checks beside signoff, and each one shown failing on a planted fault

# The including makefile keeps its own default goal.
checks_default_goal := $(.DEFAULT_GOAL)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
WORK ?= build/flow
RESULTS ?= $(abspath $(WORK))/results/ihp-sg13g2/mandrel_chip/base
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT

# The Makefile names the chip. On their own these checks take release 1.2.
CHIP ?= base
CHIP_RESULTS ?= $(RESULTS)
CHIP_NAME ?= mandrel_chip
CHIP_DESIGN ?= design.json
CHIP_SOURCES ?=

CHECK_WORK := build/checks/$(CHIP)
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON_OPENROAD = openroad -python -no_splash -exit

SCAN_DB ?= $(CHIP_RESULTS)/3_place.odb
CLOCK_DB ?= $(CHIP_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
EM_DB ?= $(CHIP_RESULTS)/6_final.odb
EM_IR_DIR ?= build/signoff/$(CHIP_NAME)/ir
TM2_GDS ?= $(CHIP_RESULTS)/6_final.gds
LAYERS_DB ?= $(CHIP_RESULTS)/6_final.odb

# The planted faults need only the placed database, whatever stage the
# real checks are at. The ECO has no placement of its own and takes its
# final database.
FAULT_DB ?= $(if $(filter base,$(CHIP)),$(CHIP_RESULTS)/3_place.odb,$(CHIP_RESULTS)/6_final.odb)

# RTL of the chip's design file
XSIM_SOURCES := tests/xsim/xsim_tb.sv $(if $(filter base,$(CHIP)),$(wildcard rtl/*.sv)) $(wildcard tests/cases/latency/*)
DESIGN_RTL = python3 -c 'import json; print(" ".join(json.load(open("$(CHIP_DESIGN)"))["files"]))'

.PHONY: pads-fault xsim scan-shift clock-report em tm2 layers xsim-fault scan-shift-fault clock-report-fault em-fault tm2-fault \
        layers-fault spares spares-fault spares-used-fault

# four-state reset
xsim: scripts/xsim_reset.sh $(XSIM_SOURCES) $(CHIP_SOURCES)
	@mkdir -p $(CHECK_WORK)
	rtl=$$($(DESIGN_RTL)); \
	XSIM_WORK=$(CHECK_WORK)/xsim XSIM_RTL="$$rtl" scripts/xsim_reset.sh | tee $(CHECK_WORK)/xsim.log

# Each define in a scratch copy of mandrel_chip turns one control output
# unknown, the first during traffic and the second from reset release.
xsim-fault: scripts/xsim_reset.sh tests/xsim/xsim_faults.svh $(XSIM_SOURCES) $(CHIP_SOURCES)
	rm -rf $(CHECK_WORK)/xsim_fault
	mkdir -p $(CHECK_WORK)/xsim_fault/rtl
	files=$$($(DESIGN_RTL)); \
	cp $$files $(CHECK_WORK)/xsim_fault/rtl; \
	sed -i 's|^endmodule|`include "$(CURDIR)/tests/xsim/xsim_faults.svh"\n\nendmodule|' $(CHECK_WORK)/xsim_fault/rtl/mandrel_chip.sv; \
	for fault in XSIM_FAULT_EVENT XSIM_FAULT_OVERFLOW; do \
	  log=$(CHECK_WORK)/xsim_fault/$$fault.log; \
	  if XSIM_WORK=$(CHECK_WORK)/xsim_fault/$$fault XSIM_DEFINES=$$fault \
	     XSIM_RTL="$$(for file in $$files; do printf '%s ' $(CHECK_WORK)/xsim_fault/rtl/$$(basename $$file); done)" \
	     scripts/xsim_reset.sh > $$log; then \
	    echo "xsim passed with $$fault"; exit 1; \
	  fi; \
	  echo "$$fault: $$(cat $$log)"; \
	  grep -q "unknown control outputs" $$log; \
	done

# scan shift
scan-shift: scripts/scan_shift.sh tests/scan/scan_tb.sv tests/scan/scan_chains.py tests/scan/write_netlist.tcl $(SCAN_DB)
	@mkdir -p $(CHECK_WORK)
	SCAN_DB=$(SCAN_DB) SCAN_WORK=$(CHECK_WORK)/scan scripts/scan_shift.sh | tee $(CHECK_WORK)/scan_shift.log

# An inverter in a link of chain 2 must fail the simulation, and a link of
# chain 2 tied low must fail the trace, while the other chains pass.
scan-shift-fault: scripts/scan_shift.sh tests/scan/scan_tb.sv tests/scan/scan_chains.py tests/scan/plant_fault.tcl $(FAULT_DB)
	rm -rf $(CHECK_WORK)/scan_fault
	mkdir -p $(CHECK_WORK)/scan_fault
	for fault in invert cut; do \
	  SCAN_DB=$(FAULT_DB) SCAN_FAULT=$$fault SCAN_NETLIST=$(CHECK_WORK)/scan_fault/$$fault.v \
	    $(CHECK_OPENROAD) tests/scan/plant_fault.tcl > $(CHECK_WORK)/scan_fault/plant_$$fault.log; \
	  log=$(CHECK_WORK)/scan_fault/$$fault.log; \
	  if SCAN_WORK=$(CHECK_WORK)/scan_fault/$$fault SCAN_NETLIST=$(CHECK_WORK)/scan_fault/$$fault.v \
	     scripts/scan_shift.sh > $$log; then \
	    echo "scan shift passed with fault $$fault"; exit 1; \
	  fi; \
	  grep "^SCAN chain 2 .*FAIL" $$log; \
	  test "$$(grep -c '^SCAN chain [013] length .* PASS' $$log)" -eq 3; \
	done

# clock tree
clock-report: scripts/clock_report.tcl $(CLOCK_DB)
	@mkdir -p $(CHECK_WORK)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WORK=$(CHECK_WORK)/clocks CLOCK_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl | tee $(CHECK_WORK)/clock_report.log

# Limits lowered below any tree must fail every section on insertion and
# skew, every typical section on slew, the slow core_clk sections of func and
# mbist on how far the SRAM pins are ahead, and the hold share. The document must show every
# section failing, and a report without its mbist sections must not give one.
clock-report-fault: scripts/clock_report.tcl scripts/clock_doc.py $(CLOCK_DB)
	rm -rf $(CHECK_WORK)/clocks_fault
	mkdir -p $(CHECK_WORK)/clocks_fault
	log=$(CHECK_WORK)/clocks_fault/clock_report.log; \
	if CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WORK=$(CHECK_WORK)/clocks_fault CLOCK_THREADS=$(CHECK_THREADS) \
	   CLOCK_INSERTION_LIMIT=0.2 CLOCK_SKEW_LIMIT=0.0 CLOCK_HOLD_LIMIT=0.0 CLOCK_SLEW_LIMIT=0 \
	   CLOCK_AHEAD_MIN=1.0 CLOCK_AHEAD_MAX=1.0 \
	   $(CHECK_OPENROAD) scripts/clock_report.tcl > $$log; then \
	  echo "clock report passed with lowered limits"; exit 1; \
	fi; \
	sections=$$(grep -c '^\(func\|shift\|mbist\) ' $$log || true); \
	misses=$$(grep -c '^\(func\|shift\|mbist\) .* FAIL insertion .* skew ' $$log || true); \
	slews=$$(grep -c '^\(func\|shift\|mbist\) *typical .* FAIL .* slew ' $$log || true); \
	aims=$$(grep -c '^\(func\|mbist\) *slow *core_clk .* FAIL .* ahead ' $$log || true); \
	echo "$$misses of $$sections sections fail insertion and skew, $$slews slew and $$aims the SRAM aim"; \
	test $$sections -eq 36 && test $$misses -eq 36 && test $$slews -eq 12 && test $$aims -eq 2; \
	grep "^hold buffers .*: FAIL" $$log
	csv=$(CHECK_WORK)/clocks_fault/clock_report.csv; \
	doc=$(CHECK_WORK)/clocks_fault/clock_report.rst; \
	CLOCK_RUN=fault CLOCK_COMMIT=fault python3 scripts/clock_doc.py $$csv $$doc; \
	failed=$$(grep -c '^     - FAIL (insertion, skew' $$doc || true); \
	echo "$$failed sections fail in the document"; \
	test $$failed -eq 36; \
	grep -v '^mbist,' $$csv > $(CHECK_WORK)/clocks_fault/no_mbist.csv; \
	if python3 scripts/clock_doc.py $(CHECK_WORK)/clocks_fault/no_mbist.csv $(CHECK_WORK)/clocks_fault/no_mbist.rst; then \
	  echo "clock document written from a report without mbist"; exit 1; \
	fi

# current density
em: scripts/em_check.py
	@mkdir -p $(CHECK_WORK)
	EM_DB=$(EM_DB) EM_IR_DIR=$(EM_IR_DIR) EM_REPORT=$(CHECK_WORK)/em/em_report.txt \
	  $(CHECK_PYTHON_OPENROAD) scripts/em_check.py 2>&1 \
	  | grep -v 'ORD-0039' | tee $(CHECK_WORK)/em.log

# One VDD segment at 40 mA/um on TopMetal2 must be the only miss.
em-fault: scripts/em_check.py tests/em/bad_current.py $(FAULT_DB)
	rm -rf $(CHECK_WORK)/em_fault
	mkdir -p $(CHECK_WORK)/em_fault
	EM_DB=$(FAULT_DB) EM_IR_DIR=$(CHECK_WORK)/em_fault/ir $(CHECK_PYTHON_OPENROAD) tests/em/bad_current.py
	log=$(CHECK_WORK)/em_fault/em.log; \
	if EM_DB=$(FAULT_DB) EM_IR_DIR=$(CHECK_WORK)/em_fault/ir EM_REPORT=$(CHECK_WORK)/em_fault/em_report.txt \
	   $(CHECK_PYTHON_OPENROAD) scripts/em_check.py > $$log 2>&1; then \
	  echo "em check passed with a segment over its limit"; exit 1; \
	fi; \
	grep "^  over" $$log; \
	grep -q "^VDD: 3 segments, 1 over the limit, 0 with no shape" $$log; \
	grep -q "^VSS: 3 segments, 0 over the limit, 0 with no shape" $$log

# TopMetal2 spacing
tm2: scripts/tm2_spacing.py $(TM2_GDS)
	@mkdir -p $(CHECK_WORK)
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_GDS) | tee $(CHECK_WORK)/tm2.log

# Two lines 3 um apart over 60 um, one pair 6 um wide and one 6 and 2 um, must
# be the only misses among their near misses.
tm2-fault: scripts/tm2_spacing.py tests/tm2/bad_gds.py
	rm -rf $(CHECK_WORK)/tm2_fault
	mkdir -p $(CHECK_WORK)/tm2_fault
	$(PYTHON_EXE) tests/tm2/bad_gds.py $(CHECK_WORK)/tm2_fault/tm2_fault.gds
	log=$(CHECK_WORK)/tm2_fault/tm2.log; \
	if $(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_WORK)/tm2_fault/tm2_fault.gds > $$log; then \
	  echo "tm2 check passed on the fault layout"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "TM2 FAIL: 2 TM2.bR violations" $$log; \
	grep -q "apart at (0.000, 6.000) to (60.000, 9.000)" $$log; \
	grep -q "apart at (400.000, 6.000) to (460.000, 9.000)" $$log

# signal routing layers
layers: scripts/routing_layers.tcl flow/config.mk
	@mkdir -p $(CHECK_WORK)
	LAYERS_DB=$(LAYERS_DB) LAYERS_CONFIG=flow/config.mk $(CHECK_OPENROAD) scripts/routing_layers.tcl \
	  | tee $(CHECK_WORK)/layers.log

# A TopMetal1 wire with its two vias, added to one signal net of a copy of the
# database, must make that net the only offender. A missing database must fail
# as well.
layers-fault: scripts/routing_layers.tcl tests/layers/plant_wire.tcl flow/config.mk
	rm -rf $(CHECK_WORK)/layers_fault
	mkdir -p $(CHECK_WORK)/layers_fault
	LAYERS_DB=$(LAYERS_DB) LAYERS_FAULT_DB=$(CHECK_WORK)/layers_fault/layers_fault.odb \
	  LAYERS_FAULT_NET=$(CHECK_WORK)/layers_fault/net.txt \
	  $(CHECK_OPENROAD) tests/layers/plant_wire.tcl > $(CHECK_WORK)/layers_fault/plant.log
	log=$(CHECK_WORK)/layers_fault/layers.log; \
	if LAYERS_DB=$(CHECK_WORK)/layers_fault/layers_fault.odb LAYERS_CONFIG=flow/config.mk \
	   $(CHECK_OPENROAD) scripts/routing_layers.tcl > $$log; then \
	  echo "layer check passed with a TopMetal1 wire"; exit 1; \
	fi; \
	grep "^planted" $(CHECK_WORK)/layers_fault/plant.log; \
	grep "^  net \|^LAYERS" $$log; \
	net=$$(cat $(CHECK_WORK)/layers_fault/net.txt); \
	test -n "$$net"; \
	test "$$(sed -n 's/^  net \([^:]*\): .*/\1/p' $$log | sort -u)" = "$$net"; \
	grep -qF "  net $$net: wire on TopMetal1 " $$log; \
	grep -q "^LAYERS FAIL: 3 shapes on 1 net outside" $$log
	log=$(CHECK_WORK)/layers_fault/missing.log; \
	if LAYERS_DB=$(CHECK_WORK)/layers_fault/missing.odb LAYERS_CONFIG=flow/config.mk \
	   $(CHECK_OPENROAD) scripts/routing_layers.tcl > $$log; then \
	  echo "layer check passed without a database"; exit 1; \
	fi; \
	grep "^LAYERS FAIL: missing database" $$log

# fill kept out of the pad ring and the SRAMs
FILL_GDS ?= $(CHIP_RESULTS)/6_final.gds
FILL_SRAMS ?= 10
FILL_PADS ?= 75

.PHONY: fill fill-fault

fill: scripts/fill_check.py $(FILL_GDS)
	@mkdir -p $(CHECK_WORK)
	$(PYTHON_EXE) scripts/fill_check.py $(FILL_GDS) --srams $(FILL_SRAMS) --pads $(FILL_PADS) \
	  | tee $(CHECK_WORK)/fill.log

# One Metal3 fill square inside the SRAM of a small layout must be the only
# count, beside squares that touch the outline from outside and a Metal5
# square over the SRAM, which is allowed. The same layout without its SRAM
# must fail for want of an outline.
fill-fault: scripts/fill_check.py tests/fill/bad_gds.py
	rm -rf $(CHECK_WORK)/fill_fault
	mkdir -p $(CHECK_WORK)/fill_fault
	$(PYTHON_EXE) tests/fill/bad_gds.py $(CHECK_WORK)/fill_fault/planted.gds $(CHECK_WORK)/fill_fault/no_sram.gds
	log=$(CHECK_WORK)/fill_fault/planted.log; \
	if $(PYTHON_EXE) scripts/fill_check.py $(CHECK_WORK)/fill_fault/planted.gds --top FILL_FAULT \
	   --srams 1 --pads 1 > $$log; then \
	  echo "fill check passed with a fill square inside an SRAM"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "^FILL Metal3 30/22: 0 in pad ring, 1 in SRAMs$$" $$log; \
	grep -q "^FILL Metal5 67/22: 0 in pad ring, 0 in SRAMs (1 allowed, no Metal5 in the macros)$$" $$log; \
	test "$$(grep -c '^FILL .*: 0 in pad ring, 0 in SRAMs$$' $$log)" -eq 2; \
	grep -q "^FILL FAIL: 1 fill shape inside" $$log
	log=$(CHECK_WORK)/fill_fault/no_sram.log; \
	if $(PYTHON_EXE) scripts/fill_check.py $(CHECK_WORK)/fill_fault/no_sram.gds --top FILL_FAULT \
	   --srams 1 --pads 1 > $$log; then \
	  echo "fill check passed without an SRAM"; exit 1; \
	fi; \
	cat $$log; \
	grep -q "^FILL FAIL: found 0 SRAM instances, expected 1" $$log

# A bond pad moved off its pad cell and a lost line of the board timing
# report must each fail the pad table, for its own reason.
PADS_DB ?= $(CHIP_RESULTS)/6_final.odb

pads-fault: scripts/pad_table.py scripts/board_timing.tcl $(PADS_DB)
	rm -rf $(CHECK_WORK)/pads_fault
	mkdir -p $(CHECK_WORK)/pads_fault
	for fault in bondpad timing; do \
	  if PADS_FAULT=$$fault PADS_DB=$(PADS_DB) PADS_SPEF=$(basename $(PADS_DB)).spef PADS_RUN=fault PADS_COMMIT=fault \
	     PADS_WORK=$(CHECK_WORK)/pads_fault/$$fault PADS_OUT=$(abspath $(CHECK_WORK))/pads_fault/$$fault.rst \
	     $(CHECK_PYTHON_OPENROAD) scripts/pad_table.py > $(CHECK_WORK)/pads_fault/$$fault.log 2>&1; then \
	    echo "pad table passed with fault $$fault"; exit 1; \
	  fi; \
	done
	grep "^PADS FAIL: bond pad .* abuts 0 pad cells" $(CHECK_WORK)/pads_fault/bondpad.log
	grep "^PADS FAIL: slow corner: no figures for evt_valid" $(CHECK_WORK)/pads_fault/timing.log

# Spare flops
# Each fault goes into its own copy of the final database. A spare flop with
# its clock pin left open must fail the clock report, the floorplan check and
# the scan shift as a flop on no clock and no chain. A spare flop whose Q
# drives an input of a spare gate beside it must fail all three as a spare
# fault. A chip without a spare flop fails the target.
CHECK_VARS ?= $(subst /results/,/objects/,$(CHIP_RESULTS))/vars.tcl
SPARE_FAULTS = open_clock driven_output

.PHONY: spare-fault

spare-fault: tests/spares/plant_spare_fault.tcl scripts/spare_cells.tcl scripts/clock_report.tcl scripts/check_floorplan.tcl \
             scripts/scan_shift.sh tests/scan/scan_chains.py $(FAULT_DB)
	rm -rf $(CHECK_WORK)/spare_fault
	mkdir -p $(CHECK_WORK)/spare_fault
	test -f $(CHECK_VARS) || { echo "missing $(CHECK_VARS), which make final-check writes"; exit 1; }
	status=0; \
	judge() { \
	  local check=$$1 log=$$2 reason=$$3; shift 3; \
	  if "$$@" > $$log 2>&1; then \
	    echo "$$fault: $$check passed"; status=1; \
	  elif grep -q -e "$$reason" $$log; then \
	    echo "$$fault: $$check failed: $$(grep -m1 -e "$$reason" $$log)"; \
	  else \
	    echo "$$fault: $$check failed, but without '$$reason' (see $$log)"; status=1; \
	  fi; \
	}; \
	for fault in $(SPARE_FAULTS); do \
	  work=$(CHECK_WORK)/spare_fault/$$fault; \
	  mkdir -p $$work; \
	  SPARE_DB=$(FAULT_DB) SPARE_FAULT=$$fault SPARE_FAULT_DB=$$work/$$fault.odb \
	    $(CHECK_OPENROAD) tests/spares/plant_spare_fault.tcl > $$work/plant.log 2>&1 || { cat $$work/plant.log; exit 1; }; \
	  grep "^planted" $$work/plant.log; \
	  victim=$$(sed -n 's/^planted [a-z_]* at \([^:]*\):.*/\1/p' $$work/plant.log); \
	  test -n "$$victim"; \
	  if [ $$fault = open_clock ]; then \
	    clock_reason="FAIL 1 flops on no clock pad, first $$victim (unclocked)"; \
	    check_reason="^FAIL scan_chains: .*1 scan flops on no chain, first $$victim"; \
	    scan_reason="^[0-9]* scan flops, 1 on no chain, first $$victim$$"; \
	  else \
	    clock_reason="^CLOCKS FAIL: 1 faults on spare flops, first spare flop $$victim: output Q drives net spare_fault_net"; \
	    check_reason="^FAIL scan_chains: .*spare flop $$victim: output Q drives net spare_fault_net"; \
	    scan_reason="^spare flop $$victim: output Q drives net spare_fault_net$$"; \
	  fi; \
	  judge "clock report" $$work/clocks.log "$$clock_reason" \
	    env CLOCK_DB=$$work/$$fault.odb CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WORK=$$work/clocks CLOCK_THREADS=$(CHECK_THREADS) \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl; \
	  judge "floorplan check" $$work/check_floorplan.log "$$check_reason" \
	    env CHECK_DB=$$work/$$fault.odb CHECK_STAGE=final CHECK_VARS=$(CHECK_VARS) \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl; \
	  judge "scan shift" $$work/scan_shift.log "$$scan_reason" \
	    env SCAN_DB=$$work/$$fault.odb SCAN_WORK=$$work/scan scripts/scan_shift.sh; \
	done; \
	exit $$status

# spare cells by type, clusters per pair channel, reach
SPARE_DB ?= $(CHIP_RESULTS)/6_final.odb

# From release 1.5 on, the metal fixes' list of used spares goes with it.
SPARE_USED ?= $(if $(filter eco3,$(CHIP)),$(SPARE_USE),$(if $(filter eco4,$(CHIP)),$(ECO4_SPARE_USE_ALL)))

spares: scripts/spare_check.py $(SPARE_DB)
	@mkdir -p $(CHECK_WORK)/spares
	SPARE_DB=$(SPARE_DB) SPARE_USED=$(SPARE_USED) SPARE_REPORT=$(CHECK_WORK)/spares/spares.txt SPARE_CSV=$(CHECK_WORK)/spares/clusters.csv \
	  $(CHECK_PYTHON_OPENROAD) scripts/spare_check.py 2>&1 \
	  | grep -v 'ORD-0039' | tee $(CHECK_WORK)/spares/spares.log

# The channel cluster whose loss leaves the largest distance is deleted in
# memory. The check must then fail on the channel count or the distance, and
# its verdict must give both figures. A channel that held more than three
# clusters passes the count, so the distance alone may fail it.
spares-fault: scripts/spare_check.py $(SPARE_DB)
	rm -rf $(CHECK_WORK)/spares/fault
	mkdir -p $(CHECK_WORK)/spares/fault
	log=$(CHECK_WORK)/spares/fault/spares.log; \
	if SPARE_DB=$(SPARE_DB) SPARE_FAULT=remove_channel_cluster SPARE_REPORT=$(CHECK_WORK)/spares/fault/spares.txt \
	   SPARE_CSV=$(CHECK_WORK)/spares/fault/clusters.csv $(CHECK_PYTHON_OPENROAD) scripts/spare_check.py > $$log 2>&1; then \
	  echo "spare check passed with a channel cluster removed"; exit 1; \
	fi; \
	grep "^SPARES fault: removed" $$log || { tail -1 $$log; exit 1; }; \
	channel=$$(sed -n 's/^SPARES fault: removed .* from channel \([0-9]*\),.*/\1/p' $$log); \
	test -n "$$channel"; \
	grep "^SPARES channel $$channel: " $$log; \
	grep "^SPARES distance: " $$log; \
	grep "^SPARES FAIL: .*fewest clusters in a channel [0-9]* (at least 3), largest distance [0-9.]* um (at most [0-9.]*), failed: .*\(channel $$channel\|distance\)" $$log

# A used spare left out of the fix's list must fail the check as a spare
# output that drives a load.
spares-used-fault: scripts/spare_check.py $(SPARE_DB) $(SPARE_USED)
	@test -n "$(SPARE_USED)" || { echo "spares-used-fault: no list of used spares for CHIP=$(CHIP)"; exit 1; }
	rm -rf $(CHECK_WORK)/spares/used_fault
	mkdir -p $(CHECK_WORK)/spares/used_fault
	log=$(CHECK_WORK)/spares/used_fault/spares.log; \
	if SPARE_DB=$(SPARE_DB) SPARE_USED=$(SPARE_USED) SPARE_FAULT=unlisted_driver SPARE_REPORT=$(CHECK_WORK)/spares/used_fault/spares.txt \
	   SPARE_CSV=$(CHECK_WORK)/spares/used_fault/clusters.csv $(CHECK_PYTHON_OPENROAD) scripts/spare_check.py > $$log 2>&1; then \
	  echo "spare check passed with a used spare left out of the list"; exit 1; \
	fi; \
	spare=$$(sed -n 's/^SPARES fault: \(spare_[a-z0-9_]*\) left out of the list$$/\1/p' $$log); \
	test -n "$$spare" || { tail -1 $$log; exit 1; }; \
	grep "^SPARES outputs: [1-9][0-9]* spare logic outputs drive a load outside the list of used spares ($$spare/" $$log; \
	grep "^SPARES FAIL: .*failed: .*outputs" $$log

# formal equivalence of the scale enable's surviving hand-made mutants
# with release 1.3, and a late copy and the same mutants one level too low,
# which must be shown to differ
MUTANT_PROOF_INPUTS = scripts/eco_mutant_proof.sh $(wildcard tests/eco_mutants/*) $(wildcard eco/*.patch) $(wildcard rtl/*.sv)

.PHONY: mutant-proof mutant-proof-fault

mutant-proof: $(MUTANT_PROOF_INPUTS)
	@mkdir -p build/checks
	scripts/eco_mutant_proof.sh | tee build/checks/eco_mutant_proof.log

mutant-proof-fault: $(MUTANT_PROOF_INPUTS)
	@mkdir -p build/checks
	scripts/eco_mutant_proof.sh --fault | tee build/checks/eco_mutant_proof_fault.log

# formal proof of the saturating counters against release 1.3's modules, a
# planted wrap that must fail it, and hand-made mutants of the change that
# it must kill
SATURATION_INPUTS = scripts/saturation_proof.sh $(wildcard tests/saturation/*) tests/eco_mutants/cells.sv $(wildcard eco/*.patch) \
                    $(wildcard eco/saturating_counters/*.patch) $(wildcard rtl/*.sv)

.PHONY: saturation-proof saturation-proof-fault saturation-mutants

saturation-proof: $(SATURATION_INPUTS)
	@mkdir -p build/checks
	SATURATION_JOBS=$(PROOF_JOBS) scripts/saturation_proof.sh | tee build/checks/saturation_proof.log

saturation-proof-fault: $(SATURATION_INPUTS)
	@mkdir -p build/checks
	SATURATION_JOBS=$(PROOF_JOBS) scripts/saturation_proof.sh --fault | tee build/checks/saturation_proof_fault.log

saturation-mutants: $(SATURATION_INPUTS)
	@mkdir -p build/checks
	SATURATION_JOBS=$(PROOF_JOBS) scripts/saturation_proof.sh --mutants | tee build/checks/saturation_mutants.log

.DEFAULT_GOAL := $(checks_default_goal)
