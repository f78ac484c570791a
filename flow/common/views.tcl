# Timing view of one corner and the abstract of a hardened level, from one of its stages
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set mode flow
set timing_view 1
source $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]
# The top's latency to the clock pin is the top's to time, so the model starts at the pin.
set_clock_latency -source 0 [all_clocks]

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
# Each corner needs its own library name, or a session that reads several keeps only the first.
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
