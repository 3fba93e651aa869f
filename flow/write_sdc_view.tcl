source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# MODE CONSTRAINTS
# The mode's constraints are read against the built tree, so that the port budgets name their reference
# registers, and written out whole, without the files they source.
set ::clock_tree_built 1
read_sdc $::env(HSCE_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HSCE_VIEWS)/hsce_[file rootname [file tail $::env(HSCE_MODE_SDC)]].sdc
