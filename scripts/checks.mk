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

CHECK_WORK := build/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON_OPENROAD = openroad -python -no_splash -exit

SCAN_DB ?= $(RESULTS)/3_place.odb
CLOCK_DB ?= $(RESULTS)/4_cts.odb
EM_DB ?= $(RESULTS)/6_final.odb
EM_IR_DIR ?= build/signoff/mandrel_chip/ir
TM2_GDS ?= $(RESULTS)/6_final.gds

# The planted faults need only the placed database, whatever stage the
# real checks are at.
FAULT_DB ?= $(RESULTS)/3_place.odb

XSIM_SOURCES := tests/xsim/xsim_tb.sv $(wildcard rtl/*.sv) $(wildcard tests/cases/latency/*)

.PHONY: xsim scan-shift clock-report em tm2 xsim-fault scan-shift-fault clock-report-fault em-fault tm2-fault

# four-state reset
xsim: scripts/xsim_reset.sh $(XSIM_SOURCES)
	@mkdir -p $(CHECK_WORK)
	scripts/xsim_reset.sh | tee $(CHECK_WORK)/xsim.log

# Each define in a scratch copy of mandrel_chip turns one control output
# unknown, the first during traffic and the second from reset release.
xsim-fault: scripts/xsim_reset.sh tests/xsim/xsim_faults.svh $(XSIM_SOURCES)
	rm -rf $(CHECK_WORK)/xsim_fault
	mkdir -p $(CHECK_WORK)/xsim_fault
	files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	for file in $$files; do \
	  mkdir -p $(CHECK_WORK)/xsim_fault/$$(dirname $$file); \
	  cp $$file $(CHECK_WORK)/xsim_fault/$$file; \
	done; \
	sed -i 's|^endmodule|`include "$(CURDIR)/tests/xsim/xsim_faults.svh"\n\nendmodule|' $(CHECK_WORK)/xsim_fault/rtl/mandrel_chip.sv; \
	for fault in XSIM_FAULT_EVENT XSIM_FAULT_OVERFLOW; do \
	  log=$(CHECK_WORK)/xsim_fault/$$fault.log; \
	  if XSIM_WORK=$(CHECK_WORK)/xsim_fault/$$fault XSIM_DEFINES=$$fault \
	     XSIM_RTL="$$(for file in $$files; do printf '%s ' $(CHECK_WORK)/xsim_fault/$$file; done)" \
	     scripts/xsim_reset.sh > $$log; then \
	    echo "xsim passed with $$fault"; exit 1; \
	  fi; \
	  echo "$$fault: $$(cat $$log)"; \
	  grep -q "unknown control outputs" $$log; \
	done

# scan shift
scan-shift: scripts/scan_shift.sh tests/scan/scan_tb.sv tests/scan/scan_chains.py tests/scan/write_netlist.tcl $(SCAN_DB)
	@mkdir -p $(CHECK_WORK)
	SCAN_DB=$(SCAN_DB) scripts/scan_shift.sh | tee $(CHECK_WORK)/scan_shift.log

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
	CLOCK_DB=$(CLOCK_DB) CLOCK_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/clock_report.tcl \
	  | tee $(CHECK_WORK)/clock_report.log

# Limits lowered below any tree must fail every section and the hold share.
clock-report-fault: scripts/clock_report.tcl $(CLOCK_DB)
	rm -rf $(CHECK_WORK)/clocks_fault
	mkdir -p $(CHECK_WORK)/clocks_fault
	log=$(CHECK_WORK)/clocks_fault/clock_report.log; \
	if CLOCK_DB=$(CLOCK_DB) CLOCK_WORK=$(CHECK_WORK)/clocks_fault CLOCK_THREADS=$(CHECK_THREADS) \
	   CLOCK_INSERTION_LIMIT=0.2 CLOCK_SKEW_LIMIT=0.0 CLOCK_HOLD_LIMIT=0.0 \
	   $(CHECK_OPENROAD) scripts/clock_report.tcl > $$log; then \
	  echo "clock report passed with lowered limits"; exit 1; \
	fi; \
	sections=$$(grep -c '^\(func\|shift\) ' $$log); \
	misses=$$(grep -c '^\(func\|shift\) .* FAIL insertion .* skew ' $$log); \
	echo "$$misses of $$sections sections fail insertion and skew"; \
	test $$sections -gt 0 && test $$misses -eq $$sections; \
	grep "^hold buffers .*: FAIL" $$log

# current density
em: scripts/em_check.py
	@mkdir -p $(CHECK_WORK)
	EM_DB=$(EM_DB) EM_IR_DIR=$(EM_IR_DIR) $(CHECK_PYTHON_OPENROAD) scripts/em_check.py 2>&1 \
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

.DEFAULT_GOAL := $(checks_default_goal)
