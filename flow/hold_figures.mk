# FUNCTIONAL HOLD FIGURES
# Hold fall of the functional endpoints near the margin from the tree stage
# and global route to the extracted layout, and the functional hold buffers
# by the common point of their clock paths, on RUN's databases as they
# stand. An ECO run (KIT_FROM=run) reads the frozen run's figures, which
# are made first where they are missing.
HOLD_FIGURES_WORK ?= $(PROJECT_ROOT)/build/measure/$(RUN)/hold_figures
HOLD_FIGURES_FROZEN ?= $(PROJECT_ROOT)/build/measure/$(KIT_FROM)/hold_figures
HOLD_FROZEN_SET_RC = $(shell $(FLOW_ORFS) DESIGN_CONFIG=$(BACKEND_CONFIG) print-SET_RC_TCL | sed -n 's/^SET_RC_TCL: //p')
HOLD_FIGURES_VARS = $(CORNER_LIBS) HOLD_SLACK_MARGIN=$(call backend_variable,HOLD_SLACK_MARGIN) \
  $(if $(KIT_FROM),HOLD_FROZEN_SET_RC=$(HOLD_FROZEN_SET_RC) HOLD_KIT_BANNED=$(KIT_PLATFORM)/banned.txt \
    HOLD_KIT_MARGIN=$(call backend_variable,KIT_HOLD_MARGIN))

.PHONY: hold-figures hold-figures-bad

hold-figures:
	$(if $(KIT_FROM),test -r $(HOLD_FIGURES_FROZEN)/buffers.dat || \
	  $(MAKE) --no-print-directory hold-figures RUN=$(KIT_FROM) KIT_FROM= HOLD_FIGURES_WORK=$(HOLD_FIGURES_FROZEN))
	@$(HOLD_FIGURES_VARS) $(PROJECT_ROOT)/scripts/hold_figures.sh $(RUN) $(FLOW_RESULTS) $(HOLD_FIGURES_WORK) \
	  $(if $(KIT_FROM),$(KIT_START) $(HOLD_FIGURES_FROZEN))

# The failing case damages the figures of a frozen run that has them.
hold-figures-bad:
	$(HOLD_FIGURES_VARS) $(PROJECT_ROOT)/tests/cases/hold_figures_bad/run.sh $(FLOW_RESULTS) $(HOLD_FIGURES_WORK) \
	  $(HOLD_FIGURES_WORK)/bad
