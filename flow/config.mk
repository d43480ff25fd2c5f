# EVERY STAGE

export DESIGN_NAME = admission_bank
export DESIGN_NICKNAME = admission_bank
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

MEMORY_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIB)

# Synthesis maps at the slow corner. Floorplan repair and placement time
# both the slow and the fast corner, and the memory's typical view stands in
# at each.
export CORNER = WC
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB)
export ASAP7_USE_VT = LVT RVT SLVT

export SKIP_REPORT_METRICS = 1

# SYNTHESIS

# The behavioural clock gate stays out of synthesis, and the cell view under
# flow/ takes its place.
RTL_PACKAGE ?= $(PROJECT_ROOT)/rtl/ab_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out %/ab_pkg.sv %/ab_clock_gate.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES) $(PROJECT_ROOT)/flow/ab_clock_gate.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/admission_bank_func.sdc
export SYNTH_HDL_FRONTEND = slang

export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
# -nofsm keeps each state register in the RTL's encoding: one-hot recoding
# gave the scan engine's mode four registers where the RTL has two, and the
# sign-off's comparison with the RTL then failed on them and all they feed.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_MEMORY_MAX_BITS = 65536

# FLOORPLAN

# Core outline, 1.4:1, at 52% of the cells and memories of the synthesis
# of the frozen RTL (10,451 um2, 52.9% here). The north and south margin and
# the height are whole multiples of 2.16 um, the common multiple of the
# 0.27 um row and the 48 nm M4 track pitch, so that the memory pins of both
# rows, flush with the north and south core edges, sit on M4 tracks.
# Off-track pins stopped the detailed router at the log memories (DRT-0255).
# The east and west margin makes the die 1.4:1 as well (172.368 um wide).
# At 3.024 um it is 56 sites, 63 M5 tracks and 84 M1 and M3 tracks, so the
# core keeps its place on every vertical track grid.
CORE_WIDTH ?= 166.32
CORE_HEIGHT ?= 118.8
CORE_MARGIN ?= 2.16
CORE_MARGIN_X ?= 3.024
export DIE_AREA = 0 0 $(shell awk 'BEGIN {print $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN)}')
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN) $(shell awk 'BEGIN {print $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN)}')

# Memory rows start this far from the west core edge, pairs face across a
# channel, and the south pins keep clear of the row's east end (um).
export MEMORY_ROW_OFFSET ?= 20
export MEMORY_CHANNEL ?= 14
export MEMORY_KEEPOUT ?= 1.08
export MEMORY_CLOCK_OPENING ?= 1.35
export SOUTH_PIN_CLEARANCE ?= 4

# Spare cells for metal-only fixes, one group of these kinds (and a tie
# cell) at each point of a square grid (um) that has a free row within
# reach. The grid sets the count: about one spare per hundred instances.
export SPARE_CELLS ?= SDFHx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 XOR2x2 AO22x1 AO21x1 OA21x2 OA22x2 BUFx2
export SPARE_VT ?= R
export SPARE_GRID ?= 16

export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT

export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/open_clock_rows.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/supplies.tcl
# The buffer that scan_stitch.tcl puts between a scan port and its chain
# when placement left none that the port drives, or that drives it, alone.
export SCAN_PORT_BUFFER = BUFx4f_ASAP7_75t_R
export PLACE_DENSITY = 0.62

# LATER STAGES

export GDS_ALLOW_EMPTY = fake.*
