source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_5_grt.odb eco_5_grt.sdc
set_propagated_clock [all_clocks]
read_guides $::env(RESULTS_DIR)/eco_route.guide

# DETAILED ROUTE
# Wires that are still sound stay. The nets of the change are routed along their new guides.
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$::all_args
source $::env(HSCE_ROOT)/flow/route_again.tcl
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
