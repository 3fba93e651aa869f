source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# REVISION SELECT
# The tie cell at the data input of each revision register takes its twin, in the same place and under the
# same name.
global_route -start_incremental
set swapped 0
foreach flop [$block getInsts] {
    if {![string match u_revision.* [$flop getName]] || ![string match SDFH* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm D] getNet]
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} continue
        set name [$tie getName]
        lassign [$tie getLocation] x y
        set orient [$tie getOrient]
        odb::dbInst_destroy $tie
        set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] $name]
        $high setOrient $orient
        $high setLocation $x $y
        $high setPlacementStatus PLACED
        [$high findITerm H] connect $net
        incr swapped
        break
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$swapped != 2} {
    utl::error FLW 973 "Swapped $swapped tie cells of the revision select where two were expected."
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_def $::env(RESULTS_DIR)/5_route.def
