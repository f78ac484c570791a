# Top level: bignay_ltm on the partition's views, included by the main Makefile

CHANNEL_VIEWS ?= $(CURDIR)/$(CHANNEL_FINAL)
top_flow = $(call orfs,bignay_ltm,$(TOP_VARIANT)) CHANNEL_VIEWS=$(CHANNEL_VIEWS)

synth-top: | channel-final
	$(top_flow) synth

floorplan-top: | channel-final
	$(top_flow) floorplan

place-top: | channel-final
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

cts-top: | channel-final
	$(top_flow) cts

top: | channel-final
	$(top_flow) finish

# ECO passes on the routed top, each a variant of its own
# Pass 1 repairs timing and electrical limits in every sign-off mode and corner at once on the flow's
# own extraction. Sign-off's extraction of pass 1 is then run as a stage of its own, and pass 2
# repairs on it, so that its slack is sign-off's. Pass 3 repeats pass 2 on sign-off's extraction of
# pass 2, whose rerouting lengthened an SRAM output's net by 29% to 64.2 fF (make_signoff_3). Modes
# with fewer clocks come first (see eco.tcl).
TOP_ECO1 = $(TOP_VARIANT)_eco1
TOP_ECO2 = $(TOP_VARIANT)_eco2
TOP_FINAL_VARIANT ?= $(TOP_VARIANT)_eco3
TOP_LAST = $(call results,bignay_ltm,$(TOP_FINAL_VARIANT))
ECO_MODES ?= scan_shift scan_capture func mbist
SIGNOFF_JOBS ?= 8

$(TOP)/6_final.odb: | channel-final
	$(top_flow) finish

# $(call top_eco,SOURCE,TARGET,PARASITICS)
define top_eco
$(call results,bignay_ltm,$(2))/6_final.odb: $(call results,bignay_ltm,$(1))/6_final.odb $(3) flow/bignay_ltm/eco.tcl
	mkdir -p $(call results,bignay_ltm,$(2)) $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(2)
	cp $(call results,bignay_ltm,$(1))/1_2_yosys.v $(call results,bignay_ltm,$(2))/
	cp $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(1)/scan_chains.txt \
	  $(BUILD)/bignay_ltm/reports/$(PLATFORM)/bignay_ltm/$(2)/
	$(call orfs,bignay_ltm,$(2)) CHANNEL_VIEWS=$(CHANNEL_VIEWS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/bignay_ltm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(CURDIR)/$(call results,bignay_ltm,$(1)) ECO_MODES="$(ECO_MODES)" \
	  ECO_SDC_DIR=$(CURDIR)/constraints ECO_PARASITICS=$(if $(3),$(CURDIR)/$(dir $(3)))
	$(call orfs,bignay_ltm,$(2)) CHANNEL_VIEWS=$(CHANNEL_VIEWS) do-6_report do-gds
endef

# Sign-off's extraction of a variant, in a folder of its own: $(call extraction,VARIANT)
extraction = $(BUILD)/signoff/extract_$(1)/parasitics/slow_1p08V_125C.spef
define top_extraction
$(call extraction,$(1)): $(call results,bignay_ltm,$(1))/6_final.odb
	signoff run -j $(SIGNOFF_JOBS) signoff/bignay_ltm.toml --only parasitics -D variant=$(1) \
	  -D channel_views=$(CHANNEL_FINAL) \
	  --out $(BUILD)/signoff/extract_$(1)
	test -s $$@
endef

$(eval $(call top_extraction,$(TOP_ECO1)))
$(eval $(call top_extraction,$(TOP_ECO2)))
$(eval $(call top_eco,$(TOP_VARIANT),$(TOP_ECO1),))
$(eval $(call top_eco,$(TOP_ECO1),$(TOP_ECO2),$(call extraction,$(TOP_ECO1))))
$(eval $(call top_eco,$(TOP_ECO2),$(TOP_FINAL_VARIANT),$(call extraction,$(TOP_ECO2))))

.PHONY: eco-top top-final
eco-top top-final: $(TOP_LAST)/6_final.odb
