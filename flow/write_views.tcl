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
# The abstract writer blocks every layer over the whole die, the keep-out included, where the layout holds
# nothing. Each obstruction is cut back to the rectangles outside the keep-out, so that the die can place its
# process monitor there. The outline stays the bounding box, because the platform's LEF has no OVERLAP layer.
if {$corner eq "slow"} {
    set lef $::env(HSCE_VIEWS)/hsce.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set keepouts [lmap blockage [$block getBlockages] {
        expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
    }]
    if {[llength $keepouts] != 1} {
        utl::error FLW 960 "Expected one placement blockage for the keep-out, found [llength $keepouts]."
    }
    set keepout [lindex $keepouts 0]
    lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {
        expr {double($value) / $units}
    }] kx1 ky1 kx2 ky2

    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set edited {}
    set obstructions 0
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
        if {[regexp {^\s*END\s*$} $line]} { set inside 0 }
        if {!$inside || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
                || $x1 >= $kx2 || $x2 <= $kx1 || $y1 >= $ky2 || $y2 <= $ky1} {
            lappend edited $line
            continue
        }
        # The parts of the box south, north, west and east of the keep-out.
        set pieces {}
        if {$y1 < $ky1} { lappend pieces [list $x1 $y1 $x2 $ky1] }
        if {$y2 > $ky2} { lappend pieces [list $x1 $ky2 $x2 $y2] }
        set low [expr {max($y1, $ky1)}]
        set high [expr {min($y2, $ky2)}]
        if {$x1 < $kx1} { lappend pieces [list $x1 $low $kx1 $high] }
        if {$x2 > $kx2} { lappend pieces [list $kx2 $low $x2 $high] }
        foreach piece $pieces {
            lappend edited [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
        }
        incr obstructions
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $edited \n]
    close $channel
    utl::info FLW 961 "Abstract: $obstructions obstructions cut back around the keep-out ($kx1, $ky1) to ($kx2, $ky2) um."
}
