include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree is SLVT throughout, which took 45 ps off the mean latency of the
# first trial (t2 against t1), for about 450 cells.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
# The inner cells of a delay chain, and a leaf's delay, are delay cells.
# In a chain at SS HB1xp67 gives 9 to 11 ps against BUFx4's 13 to 16 ps,
# for a quarter of its internal energy. HB2xp67 gave 35 ps a step, and
# leaves that one step made late stayed late.
export CLOCK_DELAY_CELL = HB1xp67_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL

# Gate clones by region (columns, rows, least sinks for a clone of its own)
export CLOCK_REGIONS_X = 3
export CLOCK_REGIONS_Y = 2
export CLOCK_REGION_MIN_SINKS = 8

# Leaf clusters of the builder, at most 30 sinks within 50 um
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -root_buf $(CLOCK_TREE_BUFFER) -buf_list $(CLOCK_TREE_BUFFER)

# Balance and slew targets of our own tree, on placement estimates (ps, um).
# Routed clock nets came out up to 30 ps slower in slew than estimated, so
# the slew target stays well under the 60 ps limit. A leaf that sizing
# leaves early gets one delay buffer at most.
export CLOCK_LEAF_TOLERANCE = 10
export CLOCK_LEAF_TARGET_MARGIN = 0
export CLOCK_LEAF_DELAY_ROUNDS = 1
export CLOCK_SLEW_TARGET = 35
# Leaves are sized down to their load (plan, Clock tree). On freeze7 a
# leaf net's routed slew at TT came out at most 1.25 times its estimate at
# SS, so 45 ps at SS stays under the 60 ps limit.
export CLOCK_LEAF_SLEW_TARGET = 45
# The builder's inner buffers then shrink while the latest sink below each
# moves by no more than this (ps at SS).
export CLOCK_INNER_DELAY_TOLERANCE = 2
export CLOCK_WIRE_LIMIT = 40
# A hop of 45 um kept the root and spine under the slew target, but its
# extra repeaters made every gate's clock 20 ps later, and the latest sink
# reached 298 ps (runs t13 and t14).
export CLOCK_TRUNK_HOP = 60
export CLOCK_SINK_REACH = 30

# ORFS drops SDC_FILE before the clock tree stage, so the hooks read the
# constraints under a name of their own.
export FUNC_SDC = $(PROJECT_ROOT)/constraints/admission_bank_func.sdc
# Repair margins cover the step from estimated to extracted parasitics.
# Setup fell 30 ps from the tree to the routed layout on freeze4, and the
# frozen layout must keep 18 ps before any swap for the kit update. On
# freeze7 functional hold fell at most 10.3 ps from global route to the
# extracted layout (plan, Hold margin).
export SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 15
# Hold repair cells. The platform bars the delay cells from every repair,
# and the hold repairs lift that for themselves alone.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold margin of the scan links in shift, repaired after the functional
# paths. Links within one leaf share their clock down to the leaf driver.
export SHIFT_HOLD_MARGIN = 12

# GLOBAL ROUTE
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_constraints.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/detail_route.tcl

# ECO
# Clock pin slew (ps) at TT that the ECO's flavour swap works to, under the
# 60 ps limit by the margin that the swap's own estimate needs.
export ECO_CLOCK_SLEW = 55

# FINISHING
# Setup margin (ps) that the flavour swap on the routed layout works to.
export FINAL_SETUP_MARGIN = 5
# Clock pin slew (ps) at TT that the clock drivers' flavour swap on the
# extracted layout works to, under the 60 ps limit.
export FINAL_CLOCK_SLEW = 55
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl

# CORNERS
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIB)

# KIT UPDATE
# Repair margins of the kit-update ECO (ps), against global-route estimates
# at the new capacitance. On freeze3e those read setup 4.6 ps and hold
# 4.9 ps better than the sign-off's timing of the extracted layout.
export KIT_SETUP_MARGIN = 15
export KIT_HOLD_MARGIN = 10
# Leakage recovery in the ECO's final stage (flow/leakage_recovery.tcl):
# the setup slack (ps) that every swapped cell keeps at SS, and the
# thresholds of its rounds, largest first.
export LEAKAGE_SLACK = 10
export LEAKAGE_ROUNDS = 200 150 120 100 80 65 50 40 30 25 20 15 10
