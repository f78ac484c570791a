# IHP SG13G2 with the kit's SRAMs, timed at the slow and fast corners

export PLATFORM = ihp-sg13g2

KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Memories
export ADDITIONAL_LEFS += $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS += $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner; every later stage repairs both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(BLOCK_VIEWS_SLOW)
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(BLOCK_VIEWS_FAST)
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) $(BLOCK_VIEWS_TYP)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS) $(BLOCK_VIEWS_SLOW)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7212
export REMOVE_ABC_BUFFERS = 1

# Tracks and pins
# The platform's tracks miss the cells' grid, so every routing layer gets the cell pitches.
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/layers.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Timing repair
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
# Repair and antenna repair at global route run in the hook, in that order.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_global_route.tcl

# Fill
# Plain fill cells only, since the decap cells break the deck's Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
