# Repair at global route, setup only
# The flow's own repair here pads hold as well, and on global-route parasitics it put 1.2 ns delay
# cells on link inputs that have over 0.5 ns of hold once extracted, which broke their setup. Hold
# stays with the repair after the tree.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
