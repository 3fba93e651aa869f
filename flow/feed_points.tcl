source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

# GRID CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FEED POINTS
# The die feeds each rail through bumps on a 40 um grid, VDD and VSS offset by half a pitch in both directions.
# A bump's 16 um pad lands on the M9 strap under it at three points along the strap. The list is written in the
# form of the sign-off configuration's power sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 40.0
set lines {}
set counts {}
foreach net {VDD VSS} offset {20.0 40.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
    }
    set points {}
    for {set x $offset} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $pitch}]} {
        set nearest [lindex [lsort -real -index 0 [lmap strap $straps { list [expr {abs([lindex $strap 0] - $x)}] {*}$strap }]] 0]
        lassign $nearest distance strap_x low high
        if {$distance > 10.0} continue
        for {set y $offset} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
            foreach step {-8.0 0.0 8.0} {
                set point_y [expr {$y + $step}]
                if {$point_y > $low && $point_y < $high} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                }
            }
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
    lappend counts "[llength $points] for $net"
}
set file [open $::env(REPORTS_DIR)/feed_points.toml w]
puts $file [join $lines \n]
close $file
utl::info FLW 930 "Feed points: [join $counts {, }], written to feed_points.toml."
