# Timing, size and utilisation of one stage, at the slow corner for setup and the fast one for hold
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set ::clock_tree_built [expr {[string index $::env(REPORT_STAGE) 0] >= 4}]
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string index $::env(REPORT_STAGE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  regsub {_[0-9]+$} $master {} kind
  dict incr counts $kind
}
puts "Cells: [llength [[ord::get_db_block] getInsts]]"
foreach kind [lsort [dict keys $counts]] {
  puts [format "  %-36s %6d" $kind [dict get $counts $kind]]
}
report_design_area
