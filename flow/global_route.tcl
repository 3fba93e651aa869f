set block [ord::get_db_block]

# The router keeps the markers of an earlier route where a later one finds nothing, and writes those into the
# later report, so they are cleared before each route that is judged.
proc clear_route_markers {block} {
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}

# FINAL GLOBAL ROUTE
# The repairs after the first route move cells and reroute only the nets they touch, which left an edge or two
# over capacity. The repaired netlist is routed again whole, with more congestion rounds than the first route.
clear_route_markers $block
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# HOLD AFTER THE NEW ROUTE
# The new routes shift wire loads, and hold into the SRAM pins, which ask for 50 ps, came out a picosecond short
# after extraction. Hold is repaired once more on them, and the cells that this moves are routed again.
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
clear_route_markers $block
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# The incremental route reroutes only the moved cells' nets and can leave an edge over capacity beside them.
# The netlist is then routed whole once more.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL" && [$category getMarkerCount]} {
    utl::info FLW 952 "Incremental route left [$category getMarkerCount] gcell edges over capacity, routing again whole."
    clear_route_markers $block
    global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
}
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# OVERFLOW
# The router keeps a global route that exceeds the adjusted capacity where raw tracks are left, and detailed
# routing then meets those places crowded. The stage fails instead.
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$overflow} {
    utl::error FLW 950 "Global routing leaves $overflow gcell edges over capacity, listed in congestion_final.rpt."
}
utl::info FLW 951 "Global routing leaves no gcell edge over capacity."
