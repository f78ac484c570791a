# Hand-off views of both levels from their final databases, included by the main Makefile

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func scan_shift scan_capture mbist
CHANNEL_HANDOFF = $(HANDOFF)/ltm_channel
TOP_HANDOFF = $(HANDOFF)/bignay_ltm

# Constraints are written for each mode and corner, since the hold margin at the partition clock
# pins and the partition's clock source latency differ by corner.
role = $$(case $(1) in typ) echo typical;; *) echo $(1);; esac)

# OpenROAD session on a level's final result: $(call handoff_run,LEVEL,RESULTS) RUN_SCRIPT=...
handoff_run = $(call orfs,$(1),$(notdir $(2))) CHANNEL_VIEWS=$(abspath $(CHANNEL_FINAL)) \
	HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) run

.PHONY: handoff handoff-channel handoff-top handoff-activity

# The final databases come from the levels' own rules, which a clean checkout runs first.
handoff: handoff-channel handoff-top handoff-activity

# Partition
# Its abstract and timing views are the ones that the top was built and signed off with.
handoff-channel: $(CHANNEL_FINAL)/ltm_channel.lef
	mkdir -p $(CHANNEL_HANDOFF)
	cp $(CHANNEL_FINAL)/6_final.gds $(CHANNEL_HANDOFF)/ltm_channel.gds
	cp $(CHANNEL_FINAL)/ltm_channel.lef $(CHANNEL_HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(CHANNEL_FINAL)/ltm_channel_$$corner.lib $(CHANNEL_HANDOFF)/ || exit 1; \
	done
	$(call handoff_run,ltm_channel,$(CHANNEL_FINAL)) RUN_SCRIPT=$(CURDIR)/flow/common/netlist_parasitics.tcl \
	  RUN_LOG_NAME_STEM=handoff_netlist_parasitics
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,ltm_channel,$(CHANNEL_FINAL)) RUN_SCRIPT=$(CURDIR)/flow/common/mode_constraints.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner CORNERS=$$corner SIGNOFF_ROLE=$(call role,$$corner) \
	    HANDOFF_MODE=$$mode || exit 1; \
	done; done

# Top
# Each corner's timing view is written in a session of its own, or the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip level.
handoff-top: $(CHANNEL_FINAL)/ltm_channel.lef $(TOP_LAST)/6_final.odb
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_LAST)/6_final.gds $(TOP_HANDOFF)/bignay_ltm.gds
	$(call handoff_run,bignay_ltm,$(TOP_LAST)) RUN_SCRIPT=$(CURDIR)/flow/common/netlist_parasitics.tcl \
	  RUN_LOG_NAME_STEM=handoff_netlist_parasitics
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,bignay_ltm,$(TOP_LAST)) RUN_SCRIPT=$(CURDIR)/flow/bignay_ltm/views.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$$corner CORNERS=$$corner || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,bignay_ltm,$(TOP_LAST)) RUN_SCRIPT=$(CURDIR)/flow/common/mode_constraints.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner CORNERS=$$corner HANDOFF_MODE=$$mode || exit 1; \
	done; done
	LEVEL=bignay_ltm LEF=$(TOP_HANDOFF)/bignay_ltm.lef openroad -exit -no_init -no_splash tests/check_floorplan.tcl

# Peak workload
# The bench's workload test on the routed netlists of both levels, with the nets' activity over its
# power window. The trace counts its duration from the start of the run, so the hand-off copy is
# rewritten to the window alone.
HANDOFF_ACTIVITY = $(BUILD)/handoff_activity
handoff-activity: $(CHANNEL_FINAL)/ltm_channel.lef $(TOP_LAST)/6_final.odb
	mkdir -p $(TOP_HANDOFF)
	PEAK_DIR=$(abspath $(HANDOFF_ACTIVITY)) NUM_CORES=$(NUM_CORES) \
	  tests/power_grid/peak_activity.sh $(notdir $(TOP_LAST)) $(notdir $(CHANNEL_FINAL))
	python3 flow/common/window_saif.py $(HANDOFF_ACTIVITY)/workload.log $(HANDOFF_ACTIVITY)/window.saif \
	  $(TOP_HANDOFF)/bignay_ltm.workload.saif
