# KIT-UPDATE ECO
# make gds RUN=kit KIT_FROM=frozen starts from the frozen run's final,
# signed-off database. The frozen run is built first, as any run, with
# FROZEN_ECO_FROM for its own clock ECO stage where it has one.
FROZEN_ECO_FROM ?=
KIT_WORK = $(PROJECT_ROOT)/build/flow/$(KIT_FROM)
KIT_START = $(KIT_WORK)/results/asap7/admission_bank/base
KIT_FILES = $(addprefix $(PROJECT_ROOT)/flow/,kit_eco.tcl kit_eco_procs.tcl eco_procs.tcl)
KIT_OUTPUTS = $(addprefix $(KIT_PLATFORM)/,banned.txt dont_use.tcl setRC.tcl rcx_patterns.rules)

$(FLOW_STAMPS)/kit.key: FORCE
	$(MAKE) --no-print-directory gds RUN=$(KIT_FROM) ECO_FROM=$(FROZEN_ECO_FROM) KIT_FROM=
	$(MAKE) --no-print-directory kit-platform
	@$(call flow_key,cat $(KIT_WORK)/stamps/gds.key $(KIT_FILES) $(KIT_OUTPUTS); $(call backend_section,KIT UPDATE))

# The run takes a copy of the frozen run's results and reports, so that the
# stock final stage and the GDS find every file that they read.
$(FLOW_STAMPS)/kit.done: $(FLOW_STAMPS)/kit.key
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/logs
	cp -a $(KIT_WORK)/results $(KIT_WORK)/objects $(KIT_WORK)/reports $(KIT_WORK)/logs $(FLOW_WORK)/
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_*
	$(call flow_timed,$(CORNER_LIBS) KIT_IN=$(KIT_START)/6_final.odb KIT_FLOW_DONT_USE='$(FLOW_DONT_USE)' \
	  KIT_SET_RC=$(KIT_PLATFORM)/setRC.tcl KIT_DONT_USE=$(KIT_PLATFORM)/dont_use.tcl KIT_BANNED=$(KIT_PLATFORM)/banned.txt \
	  KIT_PORT_BUFFER=$(call backend_variable,SCAN_PORT_BUFFER) KIT_SETUP_MARGIN=$(call backend_variable,KIT_SETUP_MARGIN) KIT_HOLD_MARGIN=$(call backend_variable,KIT_HOLD_MARGIN) \
	  SLEW_MARGIN=$(call backend_variable,SLEW_MARGIN) CAP_MARGIN=$(call backend_variable,CAP_MARGIN) \
	  KIT_FIGURES=$(BACKEND_REPORTS)/kit_figures.txt KIT_PLACED=$(FLOW_RESULTS)/5_1_kit.odb KIT_OUT=$(FLOW_RESULTS)/5_2_route.odb \
	  FUNC_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORTS_DIR=$(BACKEND_REPORTS) PROJECT_ROOT=$(PROJECT_ROOT) \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  openroad -no_init -threads $(BACKEND_CORES) -exit $(PROJECT_ROOT)/flow/kit_eco.tcl \
	  > $(FLOW_WORK)/logs/asap7/admission_bank/base/5_4_kit_eco.log 2>&1,kit_eco)
	touch $@

# BANNED CELLS IN THE ECO NETLIST
.PHONY: kit-banned-check kit-floorplan-check

kit-banned-check: $(FLOW_STAMPS)/final.done
	$(MAKE) --no-print-directory banned-cells NETLIST=$(FINAL_NETLIST)

# The floorplan check holds the ECO's macros, pins and channels to the plan.
kit-floorplan-check: $(FLOW_STAMPS)/final.done
	CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb CHECK_PLACED=$(FINAL_ODB) CHECK_CONFIG=$(FLOW_CONFIG) \
	openroad -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
