BACKEND_CONFIG = $(PROJECT_ROOT)/flow/backend_config.mk
BACKEND_CORES ?= 8
# Fill is plain filler in each flavour, since a row of one implant takes only
# its own filler. Decap cells would add leakage to the idle power, and the
# grid needs none for the static drop. The platform appends every flavour's
# decap to FILL_CELLS, so only the command line sets it.
BACKEND_FILL = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
BACKEND = $(FLOW_ORFS) DESIGN_CONFIG=$(BACKEND_CONFIG) NUM_CORES=$(BACKEND_CORES) FILL_CELLS='$(BACKEND_FILL)' \
  $(if $(KIT_FROM),SET_RC_TCL=$(PROJECT_ROOT)/build/kit_update/setRC.tcl RCX_RULES=$(PROJECT_ROOT)/build/kit_update/rcx_patterns.rules \
    PRE_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/kit_final.tcl)
BACKEND_REPORTS = $(FLOW_WORK)/reports/asap7/admission_bank/base
VIEWS = $(FLOW_WORK)/views
VIEW_CORNERS = SS TT FF

CTS_FILES = $(addprefix $(PROJECT_ROOT)/flow/,cts.tcl post_cts.tcl scan_restitch.tcl scan_procs.tcl stage_report.tcl) \
  $(PROJECT_ROOT)/constraints/admission_bank_func.sdc
ROUTE_FILES = $(addprefix $(PROJECT_ROOT)/flow/,read_constraints.tcl route_constraints.tcl global_route.tcl detail_route.tcl)
FINAL_FILES = $(addprefix $(PROJECT_ROOT)/flow/,read_constraints.tcl extract.tcl eco.tcl eco_clock_slew.tcl final.tcl \
  final_report.tcl $(if $(KIT_FROM),kit_final.tcl leakage_recovery.tcl))
VIEW_FILES = $(PROJECT_ROOT)/flow/views.tcl $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)

# An ECO run (ECO_FROM=run) starts from that run's routed database and
# applies flow/eco.tcl; its final stage then follows as in any run.
ECO_FROM ?=
ECO_WORK = $(PROJECT_ROOT)/build/flow/$(ECO_FROM)
ECO_FILES = $(addprefix $(PROJECT_ROOT)/flow/,eco.tcl eco_clock_slew.tcl eco_clock_split.tcl eco_procs.tcl)
ROUTED = $(if $(KIT_FROM),$(FLOW_STAMPS)/kit.done,$(if $(ECO_FROM),$(FLOW_STAMPS)/eco.done,$(FLOW_STAMPS)/route.done))
ROUTED_KEY = $(if $(KIT_FROM),$(FLOW_STAMPS)/kit.key,$(if $(ECO_FROM),$(FLOW_STAMPS)/eco.key,$(FLOW_STAMPS)/route.key))

# A kit-update run (KIT_FROM=run) reads the kit update's layer RC and
# extraction rules from its first stage to its views.
KIT_PLATFORM = $(PROJECT_ROOT)/build/kit_update
EXTRACT_RULES = $(if $(KIT_FROM),$(KIT_PLATFORM)/rcx_patterns.rules,$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# A placement can be taken from another run's work folder (make import-place
# PLACE_FROM=...). The back end then starts from it with PLACED= on the
# command line, so that the stages before it are not checked.
PLACED ?= $(FLOW_STAMPS)/place.done

.PHONY: cts route final gds views backend-figures import-place

cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done
gds: $(FLOW_STAMPS)/gds.done
views: $(FLOW_STAMPS)/views.done

# BACK-END KEYS
# As for the front end, each key digests the key before it, the stage's own
# scripts and its section of the back-end settings.
backend_section = awk '/^\# [A-Z ]+$$/ {keep = ($$0 == "\# $(1)")} keep' $(BACKEND_CONFIG)

$(FLOW_STAMPS)/cts.key: $(PLACED) FORCE
	@$(call flow_key,cat $(FLOW_STAMPS)/place.key $(CTS_FILES); $(call backend_section,CLOCK TREE); $(call backend_section,CORNERS))

$(FLOW_STAMPS)/route.key: $(FLOW_STAMPS)/cts.done FORCE
	@$(call flow_key,cat $(FLOW_STAMPS)/cts.key $(ROUTE_FILES); $(call backend_section,GLOBAL ROUTE); $(call backend_section,DETAILED ROUTE))

$(FLOW_STAMPS)/final.key: $(ROUTED) FORCE
	@$(call flow_key,cat $(ROUTED_KEY) $(FINAL_FILES) $(EXTRACT_RULES); $(call backend_section,FINISHING); echo '$(BACKEND_FILL)')

# The ECO judges clock slew on the source run's extracted layout, so the
# source is built to its final stage.
$(FLOW_STAMPS)/eco.key: FORCE
	$(MAKE) --no-print-directory final RUN=$(ECO_FROM) ECO_FROM=
	@$(call flow_key,cat $(ECO_WORK)/stamps/final.key $(ECO_FILES); $(call backend_section,ECO))

$(FLOW_STAMPS)/gds.key: $(FLOW_STAMPS)/final.done FORCE
	@$(call flow_key,cat $(FLOW_STAMPS)/final.key; $(call flow_section,LATER STAGES))

$(FLOW_STAMPS)/views.key: $(FLOW_STAMPS)/gds.done FORCE
	@$(call flow_key,cat $(FLOW_STAMPS)/gds.key $(VIEW_FILES); $(call backend_section,CORNERS))

# BACK-END STAGES
# As in the front end, the SDC that a stage writes is replaced by the
# project's own before the next stage reads it, because write_sdc drops the
# derates and the port budgets' link to the clock tree.
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key
	$(call flow_timed,$(BACKEND) do-cts,cts)
	cp $(FLOW_SDC) $(FLOW_RESULTS)/4_cts.sdc
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key
	$(call flow_timed,$(BACKEND) do-5_1_grt,global_route)
	cp $(FLOW_SDC) $(FLOW_RESULTS)/5_1_grt.sdc
	$(call flow_timed,$(BACKEND) do-5_2_route,detailed_route)
	touch $@

# The ECO run takes a copy of the source run's results and reports, so that
# the stock final stage and the GDS find every file that they read.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.key
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/logs
	cp -a $(ECO_WORK)/results $(ECO_WORK)/objects $(ECO_WORK)/reports $(ECO_WORK)/logs $(FLOW_WORK)/
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_*
	$(call flow_timed,$(CORNER_LIBS) ECO_CORNER=TT ECO_LIB_FILES="$(call backend_variable,TT_LIB_FILES)" \
	  ECO_IN=$(ECO_WORK)/results/asap7/admission_bank/base/5_2_route.odb \
	  ECO_SPEF=$(ECO_WORK)/results/asap7/admission_bank/base/6_routed.spef \
	  ECO_OUT=$(FLOW_RESULTS)/5_2_route.odb FUNC_SDC=$(FLOW_SDC) \
	  ECO_EDITS="$(PROJECT_ROOT)/flow/eco_clock_slew.tcl $(PROJECT_ROOT)/flow/eco_clock_split.tcl" \
	  ECO_CLOCK_SLEW=$(call backend_variable,ECO_CLOCK_SLEW) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORTS_DIR=$(FLOW_WORK)/reports/asap7/admission_bank/base \
	  PROJECT_ROOT=$(PROJECT_ROOT) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  openroad -no_init -threads $(BACKEND_CORES) -exit $(PROJECT_ROOT)/flow/eco.tcl \
	  > $(FLOW_WORK)/logs/asap7/admission_bank/base/5_4_eco.log 2>&1,eco)
	touch $@

# The final stage is the stock one split in three, so that extraction runs
# in a session of its own (flow/extract.tcl says why). The clock drivers'
# flavour swap also runs alone, at TT, the corner of the clock pin limit,
# because the final report's session holds SS and FF. In the kit-update ECO
# the leakage recovery follows, alone at SS, the corner of its setup slack.
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.key
	$(call flow_timed,$(BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc,fill)
	$(call flow_timed,$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc,density_fill)
	$(call flow_timed,EXTRACT_ODB=$(FLOW_RESULTS)/6_1_fill.odb EXTRACT_SPEF=$(FLOW_RESULTS)/6_routed.spef \
	  RCX_RULES=$(EXTRACT_RULES) \
	  openroad -no_init -threads $(BACKEND_CORES) -exit $(PROJECT_ROOT)/flow/extract.tcl \
	  > $(FLOW_WORK)/logs/asap7/admission_bank/base/6_0_extract.log 2>&1,extract)
	$(call flow_timed,$(CORNER_LIBS) ECO_CORNER=TT ECO_LIB_FILES="$(call backend_variable,TT_LIB_FILES)" \
	  ECO_IN=$(FLOW_RESULTS)/6_1_fill.odb ECO_SPEF=$(FLOW_RESULTS)/6_routed.spef ECO_OUT=$(FLOW_RESULTS)/6_1_fill.odb \
	  FUNC_SDC=$(FLOW_SDC) ECO_EDITS="$(PROJECT_ROOT)/flow/eco_clock_slew.tcl" \
	  ECO_CLOCK_SLEW=$(call backend_variable,FINAL_CLOCK_SLEW) \
	  openroad -no_init -threads $(BACKEND_CORES) -exit $(PROJECT_ROOT)/flow/eco.tcl \
	  > $(FLOW_WORK)/logs/asap7/admission_bank/base/6_0_clock_slew.log 2>&1,clock_slew)
	$(if $(KIT_FROM),$(call flow_timed,$(CORNER_LIBS) ECO_CORNER=SS ECO_LIB_FILES="$(call backend_variable,SS_LIB_FILES)" \
	  ECO_IN=$(FLOW_RESULTS)/6_1_fill.odb ECO_SPEF=$(FLOW_RESULTS)/6_routed.spef ECO_OUT=$(FLOW_RESULTS)/6_1_fill.odb \
	  FUNC_SDC=$(FLOW_SDC) ECO_EDITS="$(PROJECT_ROOT)/flow/leakage_recovery.tcl" \
	  LEAKAGE_SLACK=$(call backend_variable,LEAKAGE_SLACK) LEAKAGE_ROUNDS="$(call backend_variable,LEAKAGE_ROUNDS)" \
	  openroad -no_init -threads $(BACKEND_CORES) -exit $(PROJECT_ROOT)/flow/eco.tcl \
	  > $(FLOW_WORK)/logs/asap7/admission_bank/base/6_0_leakage.log 2>&1,leakage))
	$(call flow_timed,$(BACKEND) do-6_report,final)
	touch $@

$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/gds.key
	$(call flow_timed,$(BACKEND) do-gds,gds)
	touch $@

# HAND-OFF VIEWS
# Liberty is written in one session a corner, because a session with several
# corners gives every view the slow corner's clock-to-output.
$(FLOW_STAMPS)/views.done: $(FLOW_STAMPS)/views.key
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(BACKEND) RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) run || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/admission_bank.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/admission_bank.v
	cp $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(VIEWS)/
	touch $@

# STAGE FIGURES
backend-figures:
	@for stage in cts global_route detailed_route final; do \
	  file=$(BACKEND_REPORTS)/figures_$$stage.txt; \
	  if [ -f $$file ]; then echo "$$stage: $$(tr '\n' ' ' < $$file)"; else echo "$$stage: not run"; fi; \
	done
	@cat $(FLOW_WORK)/stage_times.txt

# PLACEMENT FROM ANOTHER RUN
import-place:
	@test -n "$(PLACE_FROM)" || { echo "PLACE_FROM names the work folder to take the placement from"; exit 1; }
	mkdir -p $(FLOW_RESULTS) $(FLOW_STAMPS)
	cp $(addprefix $(PLACE_FROM)/results/asap7/admission_bank/base/,1_2_yosys.v 1_synth.sdc 3_place.odb 3_place.sdc scan_chains.txt) $(FLOW_RESULTS)/
	cp $(PLACE_FROM)/stamps/place.key $(FLOW_STAMPS)/place.key

# PROJECT SIGN-OFF SCRIPTS
# The targets that the sign-off command does not measure, on the final
# database, netlist and parasitics. Each fails on a miss and when it cannot
# run.
backend_variable = $(shell $(BACKEND) print-$(1) | sed -n 's/^$(1): //p')
SCRIPT_WORK = $(FLOW_WORK)/signoff_scripts
BACKEND_SHIFT_SDC = $(PROJECT_ROOT)/constraints/admission_bank_shift.sdc
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
CORNER_LIBS = SS_LIB_FILES="$(call backend_variable,SS_LIB_FILES)" \
  TT_LIB_FILES="$(call backend_variable,TT_LIB_FILES)" \
  FF_LIB_FILES="$(call backend_variable,FF_LIB_FILES)" \
  SET_RC_TCL="$(call backend_variable,SET_RC_TCL)"

.PHONY: signoff-scripts clock-report vt-share scan-shift power-ratio signoff-scripts-bad

signoff-scripts: clock-report vt-share scan-shift power-ratio

clock-report: $(FLOW_STAMPS)/final.done
	$(CORNER_LIBS) CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_CORNERS="$(VIEW_CORNERS)" \
	CLOCK_MODES="func $(FLOW_SDC) shift $(BACKEND_SHIFT_SDC)" CLOCK_REPORT_DIR=$(SCRIPT_WORK)/clock \
	  openroad -no_init -exit $(PROJECT_ROOT)/scripts/clock_report.tcl

vt-share: $(FLOW_STAMPS)/final.done
	VT_ODB=$(FINAL_ODB) openroad -no_init -exit $(PROJECT_ROOT)/scripts/vt_share.tcl

scan-shift: $(FLOW_STAMPS)/final.done
	SIM_JOBS=$(BACKEND_CORES) $(PROJECT_ROOT)/scripts/scan_shift.sh $(FINAL_NETLIST) \
	  $(FLOW_RESULTS)/scan_chains.txt $(SCRIPT_WORK)/scan

power-ratio: $(FLOW_STAMPS)/final.done
	$(CORNER_LIBS) SIM_JOBS=$(BACKEND_CORES) $(PROJECT_ROOT)/scripts/power_ratio.sh \
	  $(FINAL_NETLIST) $(FINAL_ODB) $(FINAL_SPEF) $(SCRIPT_WORK)/power

# Each script is seen to fail on a damaged input of its own. The power
# ratio's failing case reads the activity that power-ratio leaves, which it
# writes before it judges the ratio.
signoff-scripts-bad:
	$(CORNER_LIBS) $(PROJECT_ROOT)/tests/cases/clock_report_bad/run.sh $(FINAL_ODB) $(SCRIPT_WORK)/clock_report_bad
	$(PROJECT_ROOT)/tests/cases/vt_share_bad/run.sh $(FINAL_ODB) $(SCRIPT_WORK)/vt_share_bad
	SIM_JOBS=$(BACKEND_CORES) $(PROJECT_ROOT)/tests/cases/scan_shift_bad/run.sh $(FINAL_NETLIST) \
	  $(FLOW_RESULTS)/scan_chains.txt $(SCRIPT_WORK)/scan_shift_bad
	$(CORNER_LIBS) $(PROJECT_ROOT)/tests/cases/power_ratio_bad/run.sh $(FINAL_ODB) $(FINAL_SPEF) \
	  $(SCRIPT_WORK)/power $(SCRIPT_WORK)/power_ratio_bad
	$(CORNER_LIBS) HOLD_SLACK_MARGIN=$(call backend_variable,HOLD_SLACK_MARGIN) \
	  $(PROJECT_ROOT)/tests/cases/scan_link_figures_bad/run.sh $(FLOW_RESULTS)/4_cts.odb \
	  $(FLOW_RESULTS)/scan_chains.txt $(SCRIPT_WORK)/scan_link_figures_bad

# CLOCK TREE AND SETUP FIGURES
# Figures of one stage's database as it stands (STAGE is cts, grt, final,
# power or cts_power), so the target rebuilds nothing. The power stages read
# the workload activity that power-ratio leaves in its work folder, and
# cts_power judges the tree stage's database on placement estimates, where
# another run's activity can stand in (CLOCK_ACTIVITY=file).
CLOCK_FIGURES_WORK = $(PROJECT_ROOT)/build/measure/$(RUN)
CLOCK_ACTIVITY ?= $(SCRIPT_WORK)/power/workload.vcd

.PHONY: clock-figures

clock-figures:
	@$(CORNER_LIBS) CLOCK_DELAY_BUFFER=$(call backend_variable,CLOCK_DELAY_BUFFER) FIGURES_SDC=$(FLOW_SDC) \
	  FIGURES_ACTIVITY=$(CLOCK_ACTIVITY) FIGURES_SCOPE=ab_tb/dut \
	  $(PROJECT_ROOT)/scripts/clock_figures.sh "$(STAGE)" $(RUN) $(FLOW_RESULTS) $(CLOCK_FIGURES_WORK)

# SCAN LINK HOLD FIGURES
# Shift hold of every scan link on the tree stage's database with the
# repair's hold buffers taken out, by the common point of its clock paths.
.PHONY: scan-link-figures

scan-link-figures:
	@$(CORNER_LIBS) HOLD_SLACK_MARGIN=$(call backend_variable,HOLD_SLACK_MARGIN) \
	  $(PROJECT_ROOT)/scripts/scan_link_figures.sh $(RUN) $(FLOW_RESULTS)/4_cts.odb \
	  $(FLOW_RESULTS)/scan_chains.txt $(CLOCK_FIGURES_WORK)
