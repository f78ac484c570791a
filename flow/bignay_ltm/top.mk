# Top level: bignay_ltm on the partition's views, included by the main Makefile

CHANNEL_VIEWS ?= $(CURDIR)/$(CHANNEL_FINAL)
top_flow = $(call orfs,bignay_ltm,$(TOP_VARIANT)) CHANNEL_VIEWS=$(CHANNEL_VIEWS)

# The partition's abstract and its Liberty of each corner come from the partition flow.
$(CHANNEL_VIEWS)/ltm_channel.lef:
	$(MAKE) --no-print-directory channel-final

synth-top: | $(CHANNEL_VIEWS)/ltm_channel.lef
	$(top_flow) synth

floorplan-top: | $(CHANNEL_VIEWS)/ltm_channel.lef
	$(top_flow) floorplan

place-top: | $(CHANNEL_VIEWS)/ltm_channel.lef
	$(top_flow) 3_3_place_gp
	$(MAKE) --no-print-directory check-top

# Constraints that match nothing, unconstrained endpoints, illegal macros and open supplies stop the run.
check-top:
	@for sdc in flow $(MODES); do \
	  $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=check_placed_$$sdc CHECK_SDC=constraints/bignay_ltm.$$sdc.sdc || exit 1; \
	  ! grep -E "STA-[0-9]+.*not found" $(call logs,bignay_ltm,$(TOP_VARIANT))/check_placed_$$sdc.log || exit 1; \
	done

# Netlist for the early sign-off in CI, with ltm_channel a black box of its RTL ports
TOP_NETLIST_VARIANT ?= netlist
netlist-top:
	$(call orfs,bignay_ltm,$(TOP_NETLIST_VARIANT)) CHANNEL_VIEWS= \
	  $(CURDIR)/$(call results,bignay_ltm,$(TOP_NETLIST_VARIANT))/1_2_yosys.v

cts-top: | $(CHANNEL_VIEWS)/ltm_channel.lef
	$(top_flow) cts

top: | $(CHANNEL_VIEWS)/ltm_channel.lef
	$(top_flow) finish

# Timing ECO on the routed top, as a variant of its own
# It repairs in every sign-off mode at once, on sign-off's extraction of the source layout where a
# sign-off run has left one (ECO_PARASITICS). Modes with fewer clocks come first (see eco.tcl).
TOP_ECO_VARIANT ?= $(TOP_VARIANT)_eco2
TOP_ECO = $(call results,bignay_ltm,$(TOP_ECO_VARIANT))
ECO_MODES ?= scan_shift scan_capture func mbist
ECO_PARASITICS ?= $(CURDIR)/$(BUILD)/signoff/top_$(TOP_VARIANT)_probe/parasitics
eco-top:
	mkdir -p $(TOP_ECO) $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(TOP_ECO_VARIANT)
	cp $(TOP)/1_2_yosys.v $(TOP_ECO)/
	cp $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(TOP_VARIANT)/scan_chains.txt \
	  $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(TOP_ECO_VARIANT)/
	$(call orfs,bignay_ltm,$(TOP_ECO_VARIANT)) CHANNEL_VIEWS=$(CHANNEL_VIEWS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/bignay_ltm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(CURDIR)/$(TOP) \
	  ECO_MODES="$(ECO_MODES)" ECO_SDC_DIR=$(CURDIR)/constraints ECO_PARASITICS=$(ECO_PARASITICS)
	$(call orfs,bignay_ltm,$(TOP_ECO_VARIANT)) CHANNEL_VIEWS=$(CHANNEL_VIEWS) do-6_report do-gds

# Last ECO on the timing ECO's result (edge buses, SRAM-input antennas, port buffers), as a variant
# of its own
TOP_ANTENNA_VARIANT ?= $(TOP_ECO_VARIANT)_last
TOP_LAST = $(call results,bignay_ltm,$(TOP_ANTENNA_VARIANT))
eco-antenna-top:
	mkdir -p $(call results,bignay_ltm,$(TOP_ANTENNA_VARIANT)) \
	  $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(TOP_ANTENNA_VARIANT)
	cp $(TOP_ECO)/1_2_yosys.v $(call results,bignay_ltm,$(TOP_ANTENNA_VARIANT))/
	cp $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(TOP_ECO_VARIANT)/scan_chains.txt \
	  $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(TOP_ANTENNA_VARIANT)/
	$(call orfs,bignay_ltm,$(TOP_ANTENNA_VARIANT)) CHANNEL_VIEWS=$(CHANNEL_VIEWS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/bignay_ltm/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_eco_antenna ECO_SOURCE=$(CURDIR)/$(TOP_ECO)
	$(call orfs,bignay_ltm,$(TOP_ANTENNA_VARIANT)) CHANNEL_VIEWS=$(CHANNEL_VIEWS) do-6_report do-gds
