PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

RUN ?= base
FLOW_WORK = $(PROJECT_ROOT)/build/flow/$(RUN)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/admission_bank/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_CONFIG = $(PROJECT_ROOT)/flow/config.mk
FLOW_SDC = $(PROJECT_ROOT)/constraints/admission_bank_func.sdc

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# add DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS's steps within one call depend on each other without saying so, so
# its make runs one job at a time even under make -j.
FLOW_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(POOLS),RTL_PACKAGE=$(FLOW_WORK)/ab_pkg.sv)

FLOW_SYNTH_FILES = $(if $(RTL_FILES),$(RTL_FILES),$(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $(PROJECT_ROOT)/flow/ab_clock_gate.v \
  $(PROJECT_ROOT)/flow/name_memory_words.py
FLOW_FLOORPLAN_FILES = $(addprefix $(PROJECT_ROOT)/flow/,pins.tcl scan_swap.tcl macros.tcl tapcell.tcl spare_cells.tcl pdn.tcl)
FLOW_PLACE_FILES = $(addprefix $(PROJECT_ROOT)/flow/,scan_stitch.tcl scan_procs.tcl supplies.tcl open_clock_rows.tcl)

.PHONY: synth floorplan place name-words-bad floorplan-check floorplan-check-bad early place-report flow-clean FORCE

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done

# STAGE KEYS
# A key is the digest of everything a stage reads: its scripts, its own and
# the common part of config.mk, the command line and the key or netlist of
# the stage before. It is rewritten only when it changes, so a stage reruns
# exactly when its inputs change in content.
flow_section = awk '/^\# [A-Z ]+$$/ {keep = ($$0 == "\# $(1)" || $$0 == "\# EVERY STAGE")} keep' $(FLOW_CONFIG)
flow_key = mkdir -p $(FLOW_STAMPS) && { $(1); } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/synth.key: FORCE
	@$(call flow_key,cat $(sort $(FLOW_SYNTH_FILES)); $(call flow_section,SYNTHESIS); echo '$(FLOW_DONT_USE) $(POOLS) $(RTL_FILES)')

$(FLOW_STAMPS)/floorplan.key: $(FLOW_STAMPS)/synth.done FORCE
	@$(call flow_key,cat $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SDC) $(FLOW_FLOORPLAN_FILES); $(call flow_section,FLOORPLAN); echo '$(CORE_WIDTH) $(CORE_HEIGHT)')

$(FLOW_STAMPS)/place.key: $(FLOW_STAMPS)/floorplan.done FORCE
	@$(call flow_key,cat $(FLOW_STAMPS)/floorplan.key $(FLOW_PLACE_FILES); $(call flow_section,PLACEMENT))

# STAGES
flow_timed = start=$$(date +%s) && $(1) && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_WORK)/stage_times.txt

$(FLOW_WORK)/ab_pkg.sv: $(PROJECT_ROOT)/rtl/ab_pkg.sv FORCE
	@mkdir -p $(FLOW_WORK)
	sed -E 's/(localparam int POOLS = )[0-9]+;/\1$(POOLS);/' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Registers of two-word arrays get their RTL names back before the netlist
# is read into the database (see flow/name_memory_words.py).
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key $(if $(POOLS),$(FLOW_WORK)/ab_pkg.sv)
	$(call flow_timed,$(FLOW_ORFS) do-yosys-canonicalize do-yosys && \
	  python3 $(PROJECT_ROOT)/flow/name_memory_words.py $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil \
	    $(FLOW_RESULTS)/mem.json $(FLOW_RESULTS)/1_2_yosys.v && \
	  $(FLOW_ORFS) do-1_synth,synth)
	touch $@

# OpenSTA's write_sdc drops the derates and the port budgets' link to the
# clock tree, so every stage reads the project's own constraints instead.
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_synth.sdc
	$(call flow_timed,$(FLOW_ORFS) do-floorplan,floorplan)
	cp $(FLOW_SDC) $(FLOW_RESULTS)/2_floorplan.sdc
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key
	$(call flow_timed,$(FLOW_ORFS) do-place,place)
	touch $@

# CHECKS AND REPORTS
floorplan-check: place
	CHECK_SYNTH=$(FLOW_RESULTS)/1_synth.odb CHECK_PLACED=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_CONFIG) \
	openroad -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

name-words-bad: synth
	$(PROJECT_ROOT)/tests/cases/name_memory_words_bad/run.sh $(FLOW_RESULTS) $(FLOW_WORK)/name_memory_words_bad

floorplan-check-bad: place
	$(PROJECT_ROOT)/tests/cases/check_floorplan_bad/run.sh $(FLOW_RESULTS) $(FLOW_WORK)/check_floorplan_bad

early: place
	cd $(PROJECT_ROOT) && signoff run signoff/admission_bank.toml --early $(FLOW_RESULTS)/3_place.odb --out build/flow/early

flow_corner_libs = $(shell $(FLOW_ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

place-report: place
	RESULTS_DIR=$(FLOW_RESULTS) REPORT_DIR=$(FLOW_WORK)/place_report FLOW_HOME=$(FLOW_HOME) \
	SS_LIBS="$(call flow_corner_libs,SS)" FF_LIBS="$(call flow_corner_libs,FF)" \
	openroad -no_init -threads 8 -exit $(PROJECT_ROOT)/flow/report_place.tcl
	DEF_FILE=$(FLOW_WORK)/place_report/3_place.def IMAGE_FILE=$(FLOW_WORK)/place_report/placement.png FLOW_HOME=$(FLOW_HOME) \
	klayout -zz -r $(PROJECT_ROOT)/flow/save_image.py > $(FLOW_WORK)/place_report/image.log 2>&1

flow-clean:
	rm -rf $(FLOW_WORK)
