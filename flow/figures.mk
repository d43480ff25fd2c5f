# TREE DRIVER FIGURES
# Every leaf driver and inner buffer of the clk_core tree on one stage's
# database as it stands (STAGE is cts or final): its loads, slew and delay at
# SS and TT, its power on the workload activity, and for each leaf the
# smallest size that keeps its loads within the tree's slew target.
TREE_DRIVER_WORK ?= $(CLOCK_FIGURES_WORK)
TREE_DRIVER_VARS = $(CORNER_LIBS) CLOCK_DELAY_BUFFER=$(call backend_variable,CLOCK_DELAY_BUFFER) \
  CLOCK_LEAF_SLEW_TARGET=$(call backend_variable,CLOCK_LEAF_SLEW_TARGET) FIGURES_SDC=$(FLOW_SDC) \
  FIGURES_ACTIVITY=$(CLOCK_ACTIVITY) FIGURES_SCOPE=ab_tb/dut

.PHONY: tree-driver-figures tree-driver-figures-bad

tree-driver-figures:
	@$(TREE_DRIVER_VARS) $(PROJECT_ROOT)/scripts/tree_driver_figures.sh "$(STAGE)" $(RUN) $(FLOW_RESULTS) $(TREE_DRIVER_WORK)

# The failing case needs a run with a tree stage database.
tree-driver-figures-bad:
	$(TREE_DRIVER_VARS) $(PROJECT_ROOT)/tests/cases/tree_driver_figures_bad/run.sh $(FLOW_RESULTS) \
	  $(TREE_DRIVER_WORK)/tree_driver_figures_bad

# RUN RECORD FIGURES
# The clock, tree driver and hold figures that a run record quotes, with
# the failing cases, after the sign-off scripts have left the workload
# activity. An ECO run's tree is the frozen run's, so it takes the routed
# figures alone.
.PHONY: run-figures

run-figures:
	status=0; \
	for stage in $(if $(KIT_FROM),final power,cts final power); do \
	  $(MAKE) --no-print-directory clock-figures STAGE=$$stage > /dev/null || status=1; \
	done; \
	for stage in $(if $(KIT_FROM),final,cts final); do \
	  $(MAKE) --no-print-directory tree-driver-figures STAGE=$$stage > /dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory hold-figures > /dev/null || status=1; \
	$(if $(KIT_FROM),,$(MAKE) --no-print-directory tree-driver-figures-bad hold-figures-bad || status=1;) \
	exit $$status
