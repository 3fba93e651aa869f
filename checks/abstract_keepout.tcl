# TARGETS
set keepout_width_share 0.2     ;# of the outline, north-east corner
set keepout_height_share [expr {1.0 / 3}]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set sample_pitch 2.0            ;# um, for the cover of the rest of the block

if {[llength $argv] != 1} {
    puts "usage: tclsh checks/abstract_keepout.tcl ABSTRACT.lef"
    exit 2
}
set lef_file [lindex $argv 0]

set results {}
proc judge {name ok text} {
    lappend ::results [list $name $ok $text]
}
proc finish {} {
    set failed 0
    foreach result $::results {
        lassign $result name ok text
        puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
        if {!$ok} { incr failed }
    }
    puts "[expr {[llength $::results] - $failed}] passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# ABSTRACT
# Rectangles by section (a pin or OBS) and layer.
if {[catch {
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
} message]} {
    judge read 0 "$lef_file cannot be read: $message"
    finish
}
set shapes {}
set section ""
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set section "PIN $name" }
    if {[regexp {^\s*OBS\s*$} $line]} { set section OBS }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend shapes [list $section $layer] [list $x1 $y1 $x2 $y2]
    }
}
if {![info exists width] || ![llength [lsearch -all -index 0 [dict keys $shapes] OBS]]} {
    judge read 0 "$lef_file has no SIZE or no OBS section"
    finish
}
set keepout [list [expr {$width * (1 - $keepout_width_share)}] [expr {$height * (1 - $keepout_height_share)}] \
    $width $height]
judge read 1 [format "%s, %.3f x %.3f um, keep-out (%.3f, %.3f) to (%.3f, %.3f) um" $lef_file $width $height {*}$keepout]

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 1e-3 && $dy > 1e-3 ? $dx * $dy : 0.0}
}

# KEEP-OUT FREE
# No obstruction or pin shape on any layer may reach into the keep-out.
set intruders {}
dict for {key boxes} $shapes {
    foreach box $boxes {
        if {[overlap_area $box $keepout] > 0} { lappend intruders "[join $key] $box" }
    }
}
judge keepout_free [expr {![llength $intruders]}] [expr {[llength $intruders]
    ? "[llength $intruders] shapes reach into the keep-out, first [lindex $intruders 0]"
    : "no obstruction or pin shape reaches into the keep-out"}]

# REST BLOCKED
# Every metal layer stays blocked over the rest of the block, so the die routes nothing across it.
lassign $keepout kx1 ky1
foreach layer $blocked_layers {
    set boxes [expr {[dict exists $shapes [list OBS $layer]] ? [dict get $shapes [list OBS $layer]] : {}}]
    set open {}
    for {set y [expr {$sample_pitch / 2}]} {$y < $height} {set y [expr {$y + $sample_pitch}]} {
        for {set x [expr {$sample_pitch / 2}]} {$x < $width} {set x [expr {$x + $sample_pitch}]} {
            if {$x > $kx1 && $y > $ky1} continue
            set covered 0
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set covered 1; break }
            }
            if {!$covered} { lappend open [format "(%.1f, %.1f)" $x $y] }
        }
    }
    judge blocked_$layer [expr {![llength $open]}] [expr {[llength $open]
        ? "[llength $open] points outside the keep-out are not obstructed, first [lindex $open 0]"
        : "[llength $boxes] obstructions cover the block outside the keep-out"}]
}

finish
