# ECO 4, the pipeline-reset acknowledge in metal, on release 1.5's routed database

.PHONY: eco4-rtl eco4-synth eco4-assign eco4-metal eco4-final eco4-finish eco4-trial eco4-compare-fault \
        eco4-fix-check-fault eco4-lock eco4-image eco4-bench

ECO4_STAMPS := $(abspath $(ECO4_WORK)/stamps)
ECO4_SYNTH_HOME := $(abspath $(ECO4_WORK)/synth)
ECO4_NETLIST := $(ECO4_SYNTH_HOME)/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v
ECO4_FIX := eco/pipeline_reset/metal.txt
ECO4_SPARE_USE := $(ECO4_REPORTS)/spare_use.txt
ECO4_SPARE_USE_ALL := $(ECO4_REPORTS)/spare_use_all.txt
ECO4_NEW_NET := u_core.u_pixel_capture.pipe_ack_reg

# patched copy
# Releases 1.3's and 1.5's patches go in first, then release 1.6's. The
# earlier tests join their runs as before, and the two new ones join the
# latency and overflow runs.
ECO4_PATCHES = $(ECO3_PATCHES) eco/pipeline_reset/rtl.patch eco/pipeline_reset/tb.patch
ECO4_SLOW_JOIN ?= latency
ECO4_STOP_JOIN ?= overflow
ECO4_COPY_INPUTS = $(sort $(wildcard rtl/* tb/*)) design.json eco/design_file.py scripts/eco4.mk $(ECO4_PATCHES)

eco4-rtl:
	$(call run_stage,eco4-rtl,none,$(ECO4_COPY_INPUTS),,,$(ECO4_WORK)/design.json,\
	  rm -rf $(ECO4_WORK)/src $(ECO4_WORK)/design*.json; \
	  mkdir -p $(ECO4_WORK)/src; \
	  cp -r rtl tb $(ECO4_WORK)/src; \
	  for patch in $(ECO4_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO4_WORK)/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  done; \
	  python3 eco/design_file.py design.json $(ECO4_WORK)/src $(ECO4_WORK)/design_1_3.json --join $(ECO_JOIN_RUN) --test $(ECO_NEW_TEST) && \
	  python3 eco/design_file.py $(ECO4_WORK)/design_1_3.json $(ECO4_WORK)/src $(ECO4_WORK)/design_1_5.json \
	    --join $(ECO3_JOIN_RUN) --test $(ECO3_NEW_TEST) && \
	  python3 eco/design_file.py $(ECO4_WORK)/design_1_5.json $(ECO4_WORK)/src $(ECO4_WORK)/design_1_6_slow.json \
	    --join $(ECO4_SLOW_JOIN) --test pipeline_reset_slow && \
	  python3 eco/design_file.py $(ECO4_WORK)/design_1_6_slow.json $(ECO4_WORK)/src $(ECO4_WORK)/design.json \
	    --join $(ECO4_STOP_JOIN) --test pipeline_reset_stop,\
	  $(ECO4_STAMPS))

# synthesis of the patched RTL, for equiv
ECO4_RTL = $(sort $(wildcard $(ECO4_WORK)/src/rtl/*.sv))
ECO4_SYNTH_INPUTS = $(ECO4_RTL) $(sort $(wildcard constraints/*)) flow/scripts/keep_pads.tcl

eco4-synth: eco4-rtl
	$(call run_stage,eco4-synth,none,$(ECO4_SYNTH_INPUTS),,# floorplan,$(ECO4_NETLIST),\
	  MANDREL_RTL="$(abspath $(ECO4_RTL))" $(call orfs,$(ECO4_SYNTH_HOME)) do-yosys-canonicalize do-yosys,\
	  $(ECO4_STAMPS))

# Spares chosen on release 1.5's final database, and the list checked on its
# netlist. The key holds release 1.5's last key by a relative name, so the
# stage runs again after any change to the releases' flows but not for a new
# checkout path. A list that fails the check is removed.
eco4-assign: eco3-finish
	$(call run_stage,eco4-assign,none,$(ECO4_FIX) flow/scripts/spare_assign.py $(SPARE_USE) flow/scripts/flop_fix_check.py $(ECO3_WORK)/stamps/eco3-finish.key,,,$(ECO4_SPARE_USE),\
	  mkdir -p $(ECO4_REPORTS) $(ECO4_HOME)/logs/ihp-sg13g2/mandrel_chip/base && \
	  SPARE_ASSIGN_DB=$(ECO3_RESULTS)/6_final.odb SPARE_ASSIGN_FIX=$(ECO4_FIX) SPARE_ASSIGN_LIST=$(ECO4_SPARE_USE) SPARE_ASSIGN_TAKEN=$(SPARE_USE) \
	    openroad -python -no_splash -exit flow/scripts/spare_assign.py 2>&1 | grep -v 'ORD-0039' \
	    | tee $(ECO4_HOME)/logs/ihp-sg13g2/mandrel_chip/base/6_0_assign.log; \
	  test -s $(ECO4_SPARE_USE) && \
	  FLOP_FIX_DB=$(ECO3_RESULTS)/6_final.odb FLOP_FIX_LIST=$(ECO4_SPARE_USE) FLOP_FIX_REPORT=$(ECO4_REPORTS)/flop_fix_check.txt \
	    openroad -python -no_splash -exit flow/scripts/flop_fix_check.py 2>&1 | grep -v 'ORD-0039' \
	    | tee $(ECO4_REPORTS)/flop_fix_check.log; \
	  grep -q '^flop fix check: pass' $(ECO4_REPORTS)/flop_fix_check.log || { rm -f $(ECO4_SPARE_USE); exit 1; }; \
	  cat $(SPARE_USE) $(ECO4_SPARE_USE) > $(ECO4_SPARE_USE_ALL),\
	  $(ECO4_STAMPS))

# rewiring, incremental routing and antenna jumpers, then the cells compared
# with release 1.5's
eco4-metal: eco4-assign
	$(call run_stage,eco4-metal,eco4-assign,flow/scripts/eco_metal.tcl flow/scripts/cell_compare.py flow/scripts/fastroute.tcl,# eco,# finishing,$(ECO4_RESULTS)/6_1_fill.odb,\
	  ECO_BASE=$(ECO3_RESULTS)/6_final SPARE_USE_LIST=$(ECO4_SPARE_USE) $(call orfs,$(ECO4_HOME)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=6_1_fill && \
	  openroad -python -no_splash -exit flow/scripts/cell_compare.py $(ECO3_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_1_fill.odb \
	    2>&1 | grep -v 'ORD-0039' | tee $(ECO4_REPORTS)/cell_compare.txt; \
	  grep -q '^cell compare: ' $(ECO4_REPORTS)/cell_compare.txt || { rm -f $(ECO4_RESULTS)/6_1_fill.odb; exit 1; },\
	  $(ECO4_STAMPS))

# final report and GDS merge, with the metal stage's constraint file
eco4-final: eco4-metal
	$(call run_stage,eco4-final,eco4-metal,$(FINAL_INPUTS),# finishing,,$(ECO4_RESULTS)/6_1_merged.gds,\
	  cp $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/6_final.sdc && \
	  $(call orfs,$(ECO4_HOME)) do-6_report elapsed do-klayout_tech do-klayout do-klayout_wrap do-gds-merged,\
	  $(ECO4_STAMPS))

# seal ring and fill
eco4-finish: eco4-final
	$(call run_stage,eco4-finish,eco4-final,$(GDS_INPUTS),# finishing,,$(ECO4_RESULTS)/6_final.gds,\
	  flow/scripts/gds_finish.sh $(ECO4_RESULTS)/6_1_merged.gds $(ECO4_RESULTS)/6_final.gds,\
	  $(ECO4_STAMPS))

# sign-off's checks of a trial database, before the full run
ECO4_TRIAL_CHECKS ?= frozen,equiv,rtl,crossings,structure,antenna,electrical,timing
eco4-trial: eco4-finish eco4-synth
	signoff run $(ECO4_SIGNOFF_CONFIG) -j $(NUM_CORES) --only $(ECO4_TRIAL_CHECKS) --out build/signoff/eco4_trial

# The cell comparison must fail on the fix's database with one cell added.
eco4-compare-fault: eco4-metal
	@if openroad -python -no_splash -exit flow/scripts/cell_compare.py $(ECO3_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_1_fill.odb \
	     --add-cell > $(ECO4_REPORTS)/cell_compare_fault.txt 2>&1; then \
	  echo "cell compare passed with a cell added"; exit 1; \
	fi
	grep '^CELL COMPARE FAIL: 1 cells differ' $(ECO4_REPORTS)/cell_compare_fault.txt

# The check must fail on the list without the pin moves that take one flop
# from chain 3 to a shorter chain, since the new flop then makes chain 3 two
# flops longer than the shortest.
eco4-fix-check-fault: eco4-assign
	@grep -v '^move ' $(ECO4_SPARE_USE) > $(ECO4_REPORTS)/spare_use_fault.txt
	@grep '^move .* $(ECO4_NEW_NET)$$' $(ECO4_SPARE_USE) >> $(ECO4_REPORTS)/spare_use_fault.txt
	@test $$(( $$(wc -l < $(ECO4_SPARE_USE)) - $$(wc -l < $(ECO4_REPORTS)/spare_use_fault.txt) )) -eq 3 || { echo "no three chain moves to leave out"; exit 1; }
	@if FLOP_FIX_DB=$(ECO3_RESULTS)/6_final.odb FLOP_FIX_LIST=$(ECO4_REPORTS)/spare_use_fault.txt \
	     FLOP_FIX_REPORT=$(ECO4_REPORTS)/flop_fix_check_fault.txt \
	     openroad -python -no_splash -exit flow/scripts/flop_fix_check.py > $(ECO4_REPORTS)/flop_fix_check_fault.log 2>&1; then \
	  echo "flop fix check passed without the chain moves"; exit 1; \
	fi
	grep '^FLOP FIX CHECK FAIL: chains of [0-9]* to [0-9]* flops differ by more than one' $(ECO4_REPORTS)/flop_fix_check_fault.log

# lock, design, bench, mutants and coverage on the patched copy
eco4-bench: eco4-rtl
	signoff run $(ECO4_SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/eco4_function

# the lock, as CI runs it
eco4-lock: eco4-rtl
	signoff run $(ECO4_SIGNOFF_CONFIG) --only lock --out build/signoff/eco4_lock

# picture of the fixed chip with the used spares marked, for the run record
eco4-image: eco4-finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(ECO4_RESULTS)/6_final.odb LAYOUT_IMAGE=$(ECO4_REPORTS)/metal_fix.png \
	  SPARE_USE_LIST=$(ECO4_SPARE_USE) openroad -no_init -no_splash -exit flow/scripts/metal_fix_image.tcl
