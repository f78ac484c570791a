# Electrical and sizing ECO of the routed partition, as a variant of its own: make eco-channel, then
# make views-channel CHANNEL_VARIANT=$(ECO_VARIANT)

ECO_SOURCE_VARIANT ?= $(CHANNEL_VARIANT)
ECO_VARIANT ?= eco4
ECO_SOURCE = $(CURDIR)/$(call results,ltm_channel,$(ECO_SOURCE_VARIANT))

.PHONY: eco-channel
# The ECO keeps the source's scan chains, so their report goes with it.
eco-channel:
	mkdir -p $(call results,ltm_channel,$(ECO_VARIANT))
	cp $(ECO_SOURCE)/1_2_yosys.v $(call results,ltm_channel,$(ECO_VARIANT))/
	mkdir -p $(BUILD)/ltm_channel/reports/$(PLATFORM)/ltm_channel/$(ECO_VARIANT)
	cp $(BUILD)/ltm_channel/reports/$(PLATFORM)/ltm_channel/$(ECO_SOURCE_VARIANT)/scan_chains.txt \
	  $(BUILD)/ltm_channel/reports/$(PLATFORM)/ltm_channel/$(ECO_VARIANT)/
	$(call orfs,ltm_channel,$(ECO_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/ltm_channel/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(ECO_SOURCE)
	$(call orfs,ltm_channel,$(ECO_VARIANT)) do-6_report do-gds
