source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HSCE_VIEWS)/model.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
# The session holds one corner, since with two the fast model took the slow clock-to-output delays. The model
# carries the tree's own latency, so the source latency is set to nothing.
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(HSCE_VIEWS)/hsce_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HSCE_VIEWS)/hsce.lef
}
