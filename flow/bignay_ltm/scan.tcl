# Scan chains of the top's own flops
# Stitched after global placement on scan_in[19:16] and scan_out[19:16]. The partitions' chains pass
# straight through on bits 0 to 15.
source $::env(FLOW_COMMON)/scan_chains.tcl
stitch_scan_chains 4 scan_en scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt 16
