# Scan chains
# Stitched after global placement, so that the order follows where the flops have settled.
source $::env(FLOW_COMMON)/scan_chains.tcl
stitch_scan_chains 4 scan_en scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt
