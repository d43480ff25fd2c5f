SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/admission_bank.toml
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
# Rebuilds every stage of the run to GDS and the views, then runs the
# sign-off command in full and our own scripts, each with its failing case.
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D run=$(RUN) -j $(JOBS) --out build/signoff/$(RUN) || status=1; \
	$(MAKE) signoff-scripts signoff-scripts-bad floorplan-check floorplan-check-bad xcheck RUN=$(RUN) || status=1; \
	exit $$status

# STAGES
include flow/flow.mk
include flow/backend.mk
include model/model.mk
