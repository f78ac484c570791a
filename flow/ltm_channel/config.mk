# ltm_channel: one camera's partition, hardened once and placed four times

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(ROOT)/flow/common
export LEVEL_FLOW = $(ROOT)/flow/ltm_channel

# Design
export DESIGN_NAME = ltm_channel
export DESIGN_NICKNAME = ltm_channel
RTL_FILES ?= $(wildcard $(ROOT)/rtl/*.sv)
export VERILOG_FILES = $(filter-out %/bignay_ltm.sv,$(RTL_FILES))
export SDC_FILE = $(ROOT)/constraints/ltm_channel.flow.sdc
export FLOW_CONSTRAINTS = $(SDC_FILE)
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include $(FLOW_COMMON)/kit.mk

# Setup repair margin
# The flow's nominal estimates are about 0.17 ns kinder than sign-off's slow corner on the
# interpolator's paths, so repair aims above the kit-wide margin.
export SETUP_SLACK_MARGIN = 0.2

# Setup repair moves after the tree and at global route
# Buffering strung single-fanout rebuffer cells in series on the interpolator's multiply paths
# (chains of up to 29 cells, 2.88 ns on one path at the slow corner), so these repairs only size,
# swap pins and clone. Sign-off read -0.489 ns with buffering on (repairs_1).
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone

# Floorplan
# 1,900 x 760 um (2.5:1), long side along the pixel flow; the core keeps 10 um for pins and their
# escape. Synthesis gives 348,300 um2 of cells beside the SRAMs' 282,628 um2. Scan, the clock tree
# and repair bring the cells to 441,700 um2 (x 1.27), so 53% needs a core of 1.37 mm2. The
# 1,880 x 740 um core has 1.39 mm2, and the placed run reads 52.3% after the tree and repair.
export DIE_AREA = 0 0 1900 760
export CORE_AREA = 10 10 1890 750
export POST_FLOORPLAN_TCL = $(LEVEL_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/rows.tcl
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/place.tcl

# Routing
export MAX_ROUTING_LAYER = Metal5
