SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/admission_bank.toml
KIT_SIGNOFF_CONFIG := signoff/admission_bank_eco.toml
JOBS ?= 8

.PHONY: all ci bench xcheck signoff

all: ci

# CI
ci: bench place early name-words-bad floorplan-check floorplan-check-bad xcheck

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/bench

# Icarus cannot read the RTL's unpacked port arrays, so the check runs on the
# design as Yosys elaborates it, before any optimisation. The assertions are
# left out because they are not judged before reset.
RTL_FILES_JSON = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

xcheck:
	mkdir -p build/xcheck
	yosys -q -p "read_slang $(RTL_FILES_JSON) sim/fakeregfile_128x64.sv --top admission_bank; hierarchy -top admission_bank; proc; chformal -remove; opt_clean; write_verilog -noattr build/xcheck/rtl_elab.v"
	scripts/xcheck.sh build/xcheck/rtl_elab.v $$(yosys-config --datdir)/simlib.v

# SIGN-OFF
# Rebuilds the frozen design and the kit-update ECO to GDS and views, runs
# the sign-off command in full on each with --record, and our own scripts,
# each with its failing case, then the run record's figures. The failing
# cases run after the scripts, in a make of their own, since the power
# ratio's case reads the activity that the script writes, and under make
# -j the two would otherwise run side by side. The ECO starts from the
# frozen run's final database, so a change to the frozen design also
# remakes the ECO. The scripts run under -k, so that one miss does not
# hide the others.
# The frozen design is the clock-slew ECO (run frozen) of the flow's routed
# run frozen_base.
FROZEN_RUN ?= frozen
FROZEN_ECO_FROM ?= frozen_base
KIT_RUN ?= kit
FROZEN_VARS = RUN=$(FROZEN_RUN) ECO_FROM=$(FROZEN_ECO_FROM)
# The floorplan check reads the placement, which the flow's own run holds.
FROZEN_PLACED_RUN = $(or $(FROZEN_ECO_FROM),$(FROZEN_RUN))
KIT_VARS = RUN=$(KIT_RUN) KIT_FROM=$(FROZEN_RUN) FROZEN_ECO_FROM=$(FROZEN_ECO_FROM)

.PHONY: frozen kit signoff-frozen signoff-kit

# The sign-off's timing reports go with the hand-off views.
signoff_timing_views = rm -rf build/flow/$(1)/views/signoff_timing && \
  rsync -a --include='*/' --include='*.rpt' --exclude='*' build/signoff/$(1)/timing/ build/flow/$(1)/views/signoff_timing/

frozen:
	$(MAKE) gds views $(FROZEN_VARS)

# The ECO waits for the whole frozen build, so that with make -j2 the
# frozen design's sign-off and the ECO run side by side and never build the
# frozen run twice at once.
kit: frozen
	$(MAKE) gds views $(KIT_VARS)

signoff: signoff-frozen signoff-kit

signoff-frozen: frozen
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D run=$(FROZEN_RUN) --record -j $(JOBS) --out build/signoff/$(FROZEN_RUN) || status=1; \
	$(call signoff_timing_views,$(FROZEN_RUN)) || status=1; \
	$(MAKE) -k signoff-scripts xcheck $(FROZEN_VARS) || status=1; \
	$(MAKE) -k signoff-scripts-bad $(FROZEN_VARS) || status=1; \
	$(MAKE) -k floorplan-check floorplan-check-bad RUN=$(FROZEN_PLACED_RUN) || status=1; \
	$(MAKE) run-figures $(FROZEN_VARS) || status=1; \
	exit $$status

signoff-kit: kit
	status=0; \
	signoff run $(KIT_SIGNOFF_CONFIG) -D run=$(KIT_RUN) -D frozen=$(FROZEN_RUN) --record -j $(JOBS) \
	  --out build/signoff/$(KIT_RUN) || status=1; \
	$(call signoff_timing_views,$(KIT_RUN)) || status=1; \
	$(MAKE) -k signoff-scripts kit-banned-check banned-cells-bad kit-floorplan-check $(KIT_VARS) || status=1; \
	$(MAKE) run-figures $(KIT_VARS) || status=1; \
	exit $$status

# STAGES
include flow/flow.mk
include flow/backend.mk
include flow/figures.mk
include flow/hold_figures.mk
include flow/kit_eco.mk
include model/model.mk
include flow/pictures.mk
include flow/kit_update.mk
