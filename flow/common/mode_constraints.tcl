# One mode's constraints at one corner as the timer reads them on the final database, written out whole
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).$::env(CORNERS).spef

# Port budgets count from the registers' mean clock arrival, so the constraints pick their reference
# registers on the built tree. The written file names those registers and needs no project script.
set ::clock_tree_built 1
set mode_name $::env(HANDOFF_MODE)
source constraints/$::env(DESIGN_NAME).$mode_name.sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).$mode_name.$::env(CORNERS).sdc
