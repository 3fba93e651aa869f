set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# SPINE CENTRE
# The crossbar's wires meet in the middle of the linker spine, where global routing overflowed by a track or two
# an edge although the cells there were no denser than elsewhere in the spine. During global placement a partial
# blockage holds the cells of the middle 40 um of the spine to 60% of the rows, so that they spread a little and
# take their wires with them. The detailed placer counts the taps under it as faults, so it goes again afterwards.
set west {}
set east {}
set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_edge_map.bank_g* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend west [$box xMin]
    lappend east [$box xMax]
    if {[$box yMax] < $core_middle} {
        set spine_south [expr {max($spine_south, [$box yMax])}]
    } else {
        set spine_north [expr {min($spine_north, [$box yMin])}]
    }
}
set middle [expr {([tcl::mathfunc::min {*}$west] + [tcl::mathfunc::max {*}$east]) / 2}]
set half_width [ord::microns_to_dbu 20]
set region [lmap value [list [expr {$middle - $half_width}] $spine_south [expr {$middle + $half_width}] $spine_north] {
    ord::dbu_to_microns $value
}]
set ::spine_blockages [list [create_blockage -region $region -max_density 60]]
utl::info FLW 960 "Spine centre held to 60% density over [join $region {, }] um."

# SPINE EAST END
# The late change rewrites the choice logic of the engines that sit at the spine's east end, and timing repair
# then adds its cells there. A second partial blockage over the last 40 um of the array and 10 um beyond holds
# the base's cells there to 75%, so that the change finds free sites beside the cells it replaces.
set array_east [tcl::mathfunc::max {*}$east]
set region [lmap value [list [expr {$array_east - [ord::microns_to_dbu 40]}] $spine_south \
    [expr {$array_east + [ord::microns_to_dbu 10]}] $spine_north] {
    ord::dbu_to_microns $value
}]
lappend ::spine_blockages [create_blockage -region $region -max_density 75]
utl::info FLW 959 "Spine east end held to 75% density over [join $region {, }] um."
