source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

# GRID CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FEED POINTS
# The die feeds each rail through bumps on a 40 um grid, VDD and VSS offset by half a pitch in both directions.
# A bump's 16 um pad lands on each M9 strap of its net that lies wholly under it, at three points along the strap. The
# list is written in the form of the sign-off configuration's power sources, and is committed there by hand.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 40.0
set pad 16.0
set lines {}
set counts {}
foreach net {VDD VSS} offset {20.0 40.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]] \
                [ord::dbu_to_microns [expr {([$wire xMax] - [$wire xMin]) / 2}]]]
        }
    }
    set points {}
    for {set x $offset} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $pitch}]} {
        foreach strap $straps {
            lassign $strap strap_x low high half_width
            if {abs($strap_x - $x) + $half_width > $pad / 2} continue
            for {set y $offset} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
                foreach step [list [expr {-$pad / 2}] 0.0 [expr {$pad / 2}]] {
                    set point_y [expr {$y + $step}]
                    if {$point_y > $low && $point_y < $high} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    }
                }
            }
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
    lappend counts "[llength $points] for $net"
}
set file [open $::env(REPORTS_DIR)/feed_points.toml w]
puts $file "# Written by flow/feed_points.tcl (make feed-points) from the floorplan's M9 straps."
puts $file "\[power\]"
puts $file [join $lines \n]
close $file
utl::info FLW 930 "Feed points: [join $counts {, }], written to feed_points.toml."
