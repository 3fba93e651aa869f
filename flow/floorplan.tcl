set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# KEEP-OUT
# The die's process monitor takes the north-east corner, a fifth of the width by a third of the height. Nothing is
# placed or routed there, the power grid included.
set keepout_x [expr {[$die xMax] - ([$die xMax] - [$die xMin]) / 5}]
set keepout_y [expr {[$die yMax] - ([$die yMax] - [$die yMin]) / 3}]
set keepout [odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
    }
}

# Rows are cut at the keep-out's west edge, so that taps and fill stay out of it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set sites [expr {($keepout_x - [$box xMin]) / $pitch}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $pitch
    }
}

source [file join [file dirname [info script]] scan_swap.tcl]
