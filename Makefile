# Bignay-LTM implementation: ltm_channel is hardened first, then bignay_ltm uses its views

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD = build
PLATFORM = ihp-sg13g2

export FLOW_HOME
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)
export TMPDIR = /tmp

# ORFS for one level: $(call orfs,LEVEL,VARIANT) TARGETS
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	FLOW_VARIANT=$(2) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/$(2)
logs = $(BUILD)/$(1)/logs/$(PLATFORM)/$(1)/$(2)

# Variants of the recorded runs: the partition's flow (b3) and its ECO (eco4), the top's run 9, its
# ECO and its last ECO
CHANNEL_VARIANT ?= b3
TOP_VARIANT ?= v9
CHANNEL = $(call results,ltm_channel,$(CHANNEL_VARIANT))
TOP = $(call results,bignay_ltm,$(TOP_VARIANT))
MODES = func scan_shift scan_capture mbist

.PHONY: all channel-final synth-channel floorplan-channel place-channel check-channel cts-channel channel \
	views-channel synth-top netlist-top floorplan-top place-top check-top cts-top top handoff signoff clean \
	report-channel report-top

all: top

# Partition
synth-channel:
	$(call orfs,ltm_channel,$(CHANNEL_VARIANT)) synth

floorplan-channel:
	$(call orfs,ltm_channel,$(CHANNEL_VARIANT)) floorplan

place-channel:
	$(call orfs,ltm_channel,$(CHANNEL_VARIANT)) 3_3_place_gp
	$(MAKE) --no-print-directory check-channel

# Constraints that match nothing, unconstrained endpoints, illegal macros and open supplies stop CI.
check-channel:
	@for sdc in flow $(MODES); do \
	  $(call orfs,ltm_channel,$(CHANNEL_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=check_placed_$$sdc CHECK_SDC=constraints/ltm_channel.$$sdc.sdc || exit 1; \
	  ! grep -E "STA-[0-9]+\].*(not found|no valid objects)" $(call logs,ltm_channel,$(CHANNEL_VARIANT))/check_placed_$$sdc.log || exit 1; \
	done

cts-channel:
	$(call orfs,ltm_channel,$(CHANNEL_VARIANT)) cts

channel:
	$(call orfs,ltm_channel,$(CHANNEL_VARIANT)) finish

# The top reads the partition's abstract and Liberty next to its results. Each corner's timing view
# is written in a session of its own, or the fast view takes the slow corner's clock-to-output and
# hides hold misses at the top. CHANNEL_STAGE=4_cts lets the top start before the partition is routed.
CHANNEL_STAGE ?= 6_final
views-channel:
	for corner in fast typ slow; do \
	  $(call orfs,ltm_channel,$(CHANNEL_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_STAGE=$(CHANNEL_STAGE) \
	    VIEW_DIR=$(CURDIR)/$(CHANNEL) VIEW_CONSTRAINTS=constraints/ltm_channel.sdc || exit 1; \
	done

# The partition's final result is the electrical ECO on its routed base variant.
include flow/ltm_channel/eco.mk
CHANNEL_FINAL = $(call results,ltm_channel,$(ECO_VARIANT))

include flow/bignay_ltm/top.mk

# Hand-off views of each level: GDS, LEF, Liberty, netlist, parasitics and constraints
HANDOFF = $(BUILD)/handoff
channel-final:
	$(MAKE) --no-print-directory channel eco-channel
	$(MAKE) --no-print-directory views-channel CHANNEL_VARIANT=$(ECO_VARIANT)

handoff: channel-final top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory eco-antenna-top
	mkdir -p $(HANDOFF)/ltm_channel $(HANDOFF)/bignay_ltm
	cp $(CHANNEL_FINAL)/6_final.gds $(HANDOFF)/ltm_channel/ltm_channel.gds
	cp $(CHANNEL_FINAL)/ltm_channel.lef $(CHANNEL_FINAL)/ltm_channel_*.lib $(HANDOFF)/ltm_channel/
	cp $(CHANNEL_FINAL)/6_final.v $(HANDOFF)/ltm_channel/ltm_channel.v
	cp $(CHANNEL_FINAL)/6_final.spef $(HANDOFF)/ltm_channel/ltm_channel.spef
	cp constraints/ltm_channel.*.sdc constraints/ltm_channel.sdc $(HANDOFF)/ltm_channel/
	cp $(TOP_LAST)/6_final.gds $(HANDOFF)/bignay_ltm/bignay_ltm.gds
	cp $(TOP_LAST)/6_final.v $(HANDOFF)/bignay_ltm/bignay_ltm.v
	cp $(TOP_LAST)/6_final.spef $(HANDOFF)/bignay_ltm/bignay_ltm.spef
	cp constraints/bignay_ltm.*.sdc constraints/bignay_ltm.sdc $(HANDOFF)/bignay_ltm/

# Every level from a clean checkout to GDS, then sign-off of each; it takes hours and runs outside CI.
# The command's verdict at both levels, then the project's own checks; run with make -k to see all.
# The top's ECO reads the extraction of a sign-off run on its source (ECO_PARASITICS) where one
# exists, and the flow's own otherwise.
SIGNOFF_JOBS ?= 8
signoff: handoff
	signoff run -j $(SIGNOFF_JOBS) signoff/ltm_channel.toml -D variant=$(ECO_VARIANT)
	signoff run -j $(SIGNOFF_JOBS) signoff/bignay_ltm.toml -D variant=$(TOP_ANTENNA_VARIANT)
	tests/four_state/run.sh
	python3 tests/scan_shift/scan_shift.py ltm_channel $(ECO_VARIANT)
	python3 tests/scan_shift/scan_shift.py bignay_ltm $(TOP_ANTENNA_VARIANT) --channel-variant $(ECO_VARIANT)
	FLAT_PARTITION_DIR=$(BUILD)/signoff/ltm_channel tests/flat_timing/run.sh $(TOP_ANTENNA_VARIANT)
	python3 tests/power_grid/power_grid.py ltm_channel
	python3 tests/power_grid/power_grid.py bignay_ltm $(TOP_ANTENNA_VARIANT)

include tests/ci.mk


clean:
	rm -rf $(BUILD)/ltm_channel $(BUILD)/bignay_ltm $(BUILD)/handoff

# Timing and size of a stage: make report-channel STAGE=3_3_place_gp SDC=func
STAGE ?= 3_3_place_gp
SDC ?= flow
report-channel:
	$(call orfs,ltm_channel,$(CHANNEL_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	  RUN_LOG_NAME_STEM=report_$(STAGE)_$(SDC) REPORT_STAGE=$(STAGE) REPORT_SDC=constraints/ltm_channel.$(SDC).sdc

report-top:
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	  RUN_LOG_NAME_STEM=report_$(STAGE)_$(SDC) REPORT_STAGE=$(STAGE) REPORT_SDC=constraints/bignay_ltm.$(SDC).sdc
