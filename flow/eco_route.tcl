source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_5_grt.odb eco_5_grt.sdc
set_propagated_clock [all_clocks]
read_guides $::env(RESULTS_DIR)/eco_route.guide

# DETAILED ROUTE
# Wires that are still sound stay. The nets of the change are routed along their new guides.
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$::all_args
source $::env(HSCE_ROOT)/flow/route_again.tcl

# THRESHOLDS
# On the extracted route, SLVT cells with slack to spare go back to LVT (flow/eco_thresholds.tcl). The base's
# post-route sizing fix is not run here: on the change's route it brought setup from -28.3 to -21.1 ps on the
# old wires, but the 47 cells that it resized moved, and their 118 nets routed again left -32.3 ps (run r46).
set_propagated_clock [all_clocks]
source $::env(HSCE_ROOT)/flow/dont_use.tcl
source $::env(HSCE_ROOT)/flow/final_layers.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
source $::env(HSCE_ROOT)/flow/eco_thresholds.tcl
::eco_recover_thresholds 0.24 20
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    utl::error FLW 969 "The change leaves unrouted nets."
}
write_db $::env(RESULTS_DIR)/5_2_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_def $::env(RESULTS_DIR)/5_route.def
