source $::env(FLOW_COMMON)/sram_clock.tcl

# Port budgets after the tree
# The budgets count from the registers' mean clock arrival, which exists only now, so the flow's SDC is
# read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
