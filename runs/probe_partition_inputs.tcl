# Worst setup and hold checks at the partitions' inputs of a top database, one mode's constraints,
# placement estimates (make_signoff_9). Run from the checkout whose constraints are judged, as an
# ORFS step of the top:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/bignay_ltm/config.mk \
#     WORK_HOME=/tmp/probe FLOW_VARIANT=v10 RESULTS_DIR=<top results> CHANNEL_VIEWS=<partition results> \
#     run RUN_SCRIPT=$PWD/runs/probe_partition_inputs.tcl RUN_LOG_NAME_STEM=probe \
#     PROBE_ODB=3_3_place_gp.odb PROBE_SDC=constraints/bignay_ltm.func.sdc
# PROBE_PROPAGATED=1 propagates the clocks, for a database with its tree. PROBE_ENDS=1 lists instead
# every setup endpoint under 0.05 ns.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# port budgets count from the built tree's mean arrival (sdc.tcl of the sign-off)
set ::clock_tree_built [info exists ::env(PROBE_PROPAGATED)]
read_sdc $::env(PROBE_SDC)
estimate_parasitics -placement
if {[info exists ::env(PROBE_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PROBE_ENDS)]} {
  report_checks -path_delay max -slack_max 0.05 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3
  return
}
set inputs [get_pins -of_objects [get_cells u_channel*] -filter "direction == input"]
report_checks -path_delay max -to $inputs -format full_clock_expanded -digits 3
report_checks -path_delay min -to $inputs -format full_clock_expanded -digits 3
