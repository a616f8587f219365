# ECO 1, the scale enable, on release 1.2's routed database

.PHONY: eco-rtl eco-synth eco-function eco-repair eco-final eco-finish eco-bench eco-image

ECO_STAMPS := $(abspath $(ECO_WORK)/stamps)
ECO_SYNTH_HOME := $(abspath $(ECO_WORK)/synth)
ECO_NETLIST := $(ECO_SYNTH_HOME)/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v

# patched copy
# The RTL patch goes in before the bench patch. Each one must apply as it
# stands, and a patch that is neither stops the stage.
ECO_PATCHES = $(wildcard eco/*_rtl.patch) $(wildcard eco/*_tb.patch)
ECO_JOIN_RUN ?= scales_edges
ECO_NEW_TEST ?= scale_enable
# The key holds this file for the two settings above.
ECO_COPY_INPUTS = $(sort $(wildcard rtl/* tb/*)) design.json eco/design_file.py scripts/eco.mk $(ECO_PATCHES)

eco-rtl:
	$(call run_stage,eco-rtl,none,$(ECO_COPY_INPUTS),,,$(ECO_WORK)/design.json,\
	  for patch in $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch)); do echo "$$patch: neither an RTL nor a bench patch"; exit 1; done; \
	  rm -rf $(ECO_WORK)/src $(ECO_WORK)/design.json; \
	  mkdir -p $(ECO_WORK)/src; \
	  cp -r rtl tb $(ECO_WORK)/src; \
	  for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_WORK)/src < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  done; \
	  python3 eco/design_file.py design.json $(ECO_WORK)/src $(ECO_WORK)/design.json --join $(ECO_JOIN_RUN) --test $(ECO_NEW_TEST),\
	  $(ECO_STAMPS))

# synthesis of the patched RTL
# MANDREL_RTL goes to ORFS in the environment, which config.mk reads, so that
# it stays out of release 1.2's stage keys.
ECO_RTL = $(sort $(wildcard $(ECO_WORK)/src/rtl/*.sv))
ECO_SYNTH_INPUTS = $(ECO_RTL) $(sort $(wildcard constraints/*)) flow/scripts/keep_pads.tcl

eco-synth: eco-rtl
	$(call run_stage,eco-synth,none,$(ECO_SYNTH_INPUTS),,# floorplan,$(ECO_NETLIST),\
	  MANDREL_RTL="$(abspath $(ECO_RTL))" $(call orfs,$(ECO_SYNTH_HOME)) do-yosys-canonicalize do-yosys,\
	  $(ECO_STAMPS))

# changed logic into release 1.2's final database
# The key holds release 1.2's last key, so the stage runs again after any
# change to the release's flow.
ECO_FUNCTION_INPUTS = flow/scripts/eco_function.tcl flow/scripts/eco_cones.py $(ECO_INPUTS) $(WORK)/stamps/finish.key

eco-function: finish eco-synth
	$(call run_stage,eco-function,eco-synth,$(ECO_FUNCTION_INPUTS),# eco,# finishing,$(ECO_RESULTS)/6_0_function.odb,\
	  ECO_BASE=$(RESULTS)/6_final ECO_NETLIST=$(ECO_NETLIST) $(call orfs,$(ECO_HOME)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_function.tcl RUN_LOG_NAME_STEM=6_0_function,\
	  $(ECO_STAMPS))

# repair round on the extraction of the changed database, as the second
# round of release 1.2's ECO, with every start cell in place
# (eco_frozen.tcl around the released eco.tcl)
eco-repair: eco-function
	$(call run_stage,eco-repair,eco-function,flow/scripts/eco_frozen.tcl $(ECO_INPUTS),# eco,# finishing,$(ECO_RESULTS)/6_1_fill.odb,\
	  $(call eco_extract,6_0_function,6_0_function_extract,$(ECO_HOME)) && \
	  ECO_IN=6_0_function ECO_OUT=6_1_fill $(call orfs,$(ECO_HOME)) ECO_BALANCE_CLOCKS=0 run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_frozen.tcl RUN_LOG_NAME_STEM=6_1_fill,\
	  $(ECO_STAMPS))

# final report and GDS merge
# ORFS copies 6_final.sdc from 5_route.sdc, which the ECO's work home does
# not have. It is the repair round's constraint file instead.
eco-final: eco-repair
	$(call run_stage,eco-final,eco-repair,$(FINAL_INPUTS),# finishing,,$(ECO_RESULTS)/6_1_merged.gds,\
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(call orfs,$(ECO_HOME)) do-6_report elapsed do-klayout_tech do-klayout do-klayout_wrap do-gds-merged,\
	  $(ECO_STAMPS))

# seal ring and fill
eco-finish: eco-final
	$(call run_stage,eco-finish,eco-final,$(GDS_INPUTS),# finishing,,$(ECO_RESULTS)/6_final.gds,\
	  flow/scripts/gds_finish.sh $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds,\
	  $(ECO_STAMPS))

# lock, design, bench, mutants and coverage on the patched copy
eco-bench: eco-rtl
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/eco1_function

# pictures of the ECO'd chip and of its new cells alone, for the run record
eco-image: eco-finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_IMAGE=$(ECO_REPORTS)/eco_layout.png \
	  ECO_CHANGES=$(ECO_REPORTS)/eco_changes.txt openroad -no_init -no_splash -exit flow/scripts/eco_image.tcl

# ECO 2, the spare cells, on release 1.3's routed database

.PHONY: eco2-sites eco2-spares eco2-final eco2-finish eco2-lock eco2-image

ECO2_STAMPS := $(abspath $(ECO2_WORK)/stamps)
SPARE_SITES := $(ECO2_REPORTS)/spare_sites.txt

# cluster sites, chosen on release 1.3's final database
# The key holds release 1.3's last key, so the stage runs again after any
# change to the releases' flows.
eco2-sites: eco-finish
	$(call run_stage,eco2-sites,none,flow/scripts/spare_sites.py $(ECO_STAMPS)/eco-finish.key,,,$(SPARE_SITES),\
	  mkdir -p $(ECO2_REPORTS) $(ECO2_HOME)/logs/ihp-sg13g2/mandrel_chip/base && \
	  SPARE_SITES_DB=$(ECO_RESULTS)/6_final.odb SPARE_SITES_LIST=$(SPARE_SITES) \
	    openroad -python -no_splash -exit flow/scripts/spare_sites.py 2>&1 | grep -v 'ORD-0039' \
	    | tee $(ECO2_HOME)/logs/ihp-sg13g2/mandrel_chip/base/6_0_sites.log,\
	  $(ECO2_STAMPS))

# clusters, ties, incremental routing, antennas and fill
eco2-spares: eco2-sites
	$(call run_stage,eco2-spares,eco2-sites,flow/scripts/eco_spares.tcl flow/scripts/antenna_rounds.tcl flow/scripts/fastroute.tcl,# eco,# finishing,$(ECO2_RESULTS)/6_1_fill.odb,\
	  ECO_BASE=$(ECO_RESULTS)/6_final SPARE_SITES_LIST=$(SPARE_SITES) $(call orfs,$(ECO2_HOME)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=6_1_fill,\
	  $(ECO2_STAMPS))

# final report and GDS merge, with the spare stage's constraint file
eco2-final: eco2-spares
	$(call run_stage,eco2-final,eco2-spares,$(FINAL_INPUTS),# finishing,,$(ECO2_RESULTS)/6_1_merged.gds,\
	  cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc && \
	  $(call orfs,$(ECO2_HOME)) do-6_report elapsed do-klayout_tech do-klayout do-klayout_wrap do-gds-merged,\
	  $(ECO2_STAMPS))

# seal ring and fill
eco2-finish: eco2-final
	$(call run_stage,eco2-finish,eco2-final,$(GDS_INPUTS),# finishing,,$(ECO2_RESULTS)/6_final.gds,\
	  flow/scripts/gds_finish.sh $(ECO2_RESULTS)/6_1_merged.gds $(ECO2_RESULTS)/6_final.gds,\
	  $(ECO2_STAMPS))

# the lock, as CI runs it
eco2-lock: eco-rtl
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock --out build/signoff/eco2_lock

# pictures of the spare chip and of its clusters alone, for the run record
eco2-image: eco2-finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb LAYOUT_IMAGE=$(ECO2_REPORTS)/spare_layout.png \
	  openroad -no_init -no_splash -exit flow/scripts/spare_image.tcl
