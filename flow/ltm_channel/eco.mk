# Electrical ECO passes on the routed partition, each a variant of its own
# Pass 1 repairs the SRAM pins, the clock buffers over the fanout limit, the scan-out ports and the
# last setup misses. Its rerouting can push a few SRAM pins that were within the limits over them
# (make_signoff_1), so pass 2 runs the same script on pass 1's layout. Pass 2's rerouting in turn
# left two SRAM inputs over the session's slew limit, which pass 3 buffers; a fourth pass, run by
# hand on pass 3's layout, changed nothing (make_signoff_3).
CHANNEL_ECO1 = $(CHANNEL_VARIANT)_eco1
CHANNEL_ECO2 = $(CHANNEL_VARIANT)_eco2
ECO_VARIANT ?= $(CHANNEL_VARIANT)_eco3

# $(call channel_eco,SOURCE,TARGET)
define channel_eco
$(call results,ltm_channel,$(2))/6_final.odb: $(call results,ltm_channel,$(1))/6_final.odb flow/ltm_channel/eco.tcl
	mkdir -p $(call results,ltm_channel,$(2)) $(BUILD)/ltm_channel/reports/$(PLATFORM)/ltm_channel/$(2)
	cp $(call results,ltm_channel,$(1))/1_2_yosys.v $(call results,ltm_channel,$(2))/
	cp $(BUILD)/ltm_channel/reports/$(PLATFORM)/ltm_channel/$(1)/scan_chains.txt \
	  $(BUILD)/ltm_channel/reports/$(PLATFORM)/ltm_channel/$(2)/
	$(call orfs,ltm_channel,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/ltm_channel/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(CURDIR)/$(call results,ltm_channel,$(1))
	$(call orfs,ltm_channel,$(2)) do-6_report do-gds
endef

$(CHANNEL)/6_final.odb:
	$(call orfs,ltm_channel,$(CHANNEL_VARIANT)) finish

$(eval $(call channel_eco,$(CHANNEL_VARIANT),$(CHANNEL_ECO1)))
$(eval $(call channel_eco,$(CHANNEL_ECO1),$(CHANNEL_ECO2)))
$(eval $(call channel_eco,$(CHANNEL_ECO2),$(ECO_VARIANT)))

.PHONY: eco-channel
eco-channel: $(call results,ltm_channel,$(ECO_VARIANT))/6_final.odb
