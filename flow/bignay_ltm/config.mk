# bignay_ltm: curve engine, registers and test at the top, with four hardened ltm_channel partitions

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(ROOT)/flow/common
LEVEL = $(ROOT)/flow/bignay_ltm

# Design
# The partition's RTL stays among the files, but synthesis takes ltm_channel from its Liberty view and
# keeps it as a black box.
export DESIGN_NAME = bignay_ltm
export DESIGN_NICKNAME = bignay_ltm
RTL_FILES ?= $(wildcard $(ROOT)/rtl/*.sv)
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_BLACKBOXES = ltm_channel
export SDC_FILE = $(ROOT)/constraints/bignay_ltm.flow.sdc
export FLOW_CONSTRAINTS = $(SDC_FILE)
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Partition views
# Written by the partition flow after its electrical ECO, one session a corner. An empty
# CHANNEL_VIEWS leaves them out, and synthesis then takes the black box from the partition's RTL
# ports. Only the netlist can be built that way, since the later stages need the abstract.
CHANNEL_VIEWS ?= $(ROOT)/build/ltm_channel/results/ihp-sg13g2/ltm_channel/b3_eco3
ifneq ($(CHANNEL_VIEWS),)
export ADDITIONAL_LEFS += $(CHANNEL_VIEWS)/ltm_channel.lef
export ADDITIONAL_GDS += $(CHANNEL_VIEWS)/6_final.gds
BLOCK_VIEWS_SLOW = $(CHANNEL_VIEWS)/ltm_channel_slow.lib
BLOCK_VIEWS_FAST = $(CHANNEL_VIEWS)/ltm_channel_fast.lib
BLOCK_VIEWS_TYP = $(CHANNEL_VIEWS)/ltm_channel_typ.lib
endif

include $(FLOW_COMMON)/kit.mk

# The partition's RTL names its histogram SRAM, which the top doesn't hold, so synthesis reads that
# cell's view as well.
export LIB_FILES += $(SRAM_HOME)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Floorplan
# 2,100 x 4,640 um: a 150 um corridor, the 1,900 um partitions and a 50 um east margin across; two
# 120 um edge strips for the supply buses, four 760 um partitions, two 29.5 um channels and a 1,301 um
# engine band from north to south. Synthesis gives the top 807,000 um2 of cells (47,700) beside
# 422,211 um2 of SRAMs. With scan, the tree and repair (about x 1.25) that needs 2.7 mm2 at 53%,
# which the band's 2,080 um of core width holds at about 1,300 um. The core ends on whole rows just
# outside the partitions, so the strips stay free for the buses. The strips were 40 um until the
# first sign-off run, whose buses left 1.95% of static drop against the top's 1%.
export DIE_AREA = 0 0 2100 4640
export CORE_AREA = 10 113.4 2090 4520.88
export POST_FLOORPLAN_TCL = $(LEVEL)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL)/macros.tcl
# Curve SRAMs of channels 0 and 1 (north row of the band) and of channels 2 and 3 (south row), by
# their escaped generate names, g_sram\[0\] and g_sram\[1\]
export TOP_NORTH_SRAMS ?= *g_sram??0??*
export TOP_SOUTH_SRAMS ?= *g_sram??1??*
export TAPCELL_TCL = $(FLOW_COMMON)/rows.tcl
export PDN_TCL = $(LEVEL)/pdn.tcl
export POST_PDN_TCL = $(LEVEL)/pdn_post.tcl

# Placement
# Routability-driven placement is off. Its congestion estimate counts the routing over the
# partitions and stays near 1.34 however far it inflates the cells (up to 15%), while the global
# router uses 18% of the resource with no overflow. The inflation spreads the band and stretches
# its nets, and whether it kept or dropped that spread turned on picoseconds in the partition's
# views: with pass 3's views the top left 2,239 slew violations after placement and 4,699 overflows
# at global route, where the same flow on pass 2's views had 41 and none (make_signoff_4). Without
# it, placement converges at iteration 427, with 0 overflows and 5.93 m of wire at global route.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement once stopped while rebuffering rst_pix_n (RSZ-2008, wire step options
# empty), so it can be switched off here.
export GPL_TIMING_DRIVEN ?= 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL)/place.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL)/place_repair.tcl

# Clock tree
# Short leaf clusters and buffer spans, so that the tree as built meets the clock-pin slew limit
# (150 ps at typical); the first clean rebuild had a 170 ps pin on a 100 um span.
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 60

# Repair
# Wire capacitance as sign-off's slow corner extracts it. That is about 27% over the fast corner's,
# so hold is repaired with a wider margin.
export LAYER_PARASITICS_FILE = $(LEVEL)/parasitics.tcl
export HOLD_SLACK_MARGIN = 0.15
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# Routing
export FASTROUTE_TCL = $(LEVEL)/layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL)/pin_keepouts.tcl
# Signals stay at TopMetal1 and below, and TopMetal2 carries the supply only.
export MAX_ROUTING_LAYER = TopMetal1
