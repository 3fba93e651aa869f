source [file join [file dirname [info script]] def_reader.tcl]

# TARGETS
set utilization_target 60.4     ;# percent of the core outside the keep-out, at synthesis
set utilization_margin 1.0
set keepout_width_share 0.2     ;# of the outline, north-east corner
set keepout_height_share [expr {1.0 / 3}]
set pin_channel {10.0 14.0}     ;# between facing macros, um
set spine_least 46.0
set top_signal_layer 7
set macro_counts {fakeram_256x128 8 fakeram_256x64 34 fakeram7_256x32 2 fakeregfile_128x64 2}
set chain_count 17

if {[llength $argv] != 3} {
    puts "usage: tclsh checks/floorplan.tcl CONFIG.mk NETLIST.v LAYOUT.def"
    exit 2
}
lassign $argv config_file netlist_file def_file
set lef_dir [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef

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

if {[catch {
    set def [read_def $def_file]
    set netlist [read_netlist_cells $netlist_file]
    set sizes [read_lef_sizes [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] \
        [lmap macro [dict keys $macro_counts] { file join $lef_dir $macro.lef }]]]
    set channel [open $config_file]
    set config [read $channel]
    close $channel
} message]} {
    judge read 0 $message
    finish
}

set units [dict get $def units]
proc um {value} { expr {double($value) / $::units} }
lassign [lmap value [dict get $def die] { um $value }] die_x1 die_y1 die_x2 die_y2
set components [dict get $def components]

# Area of a master; a master with no size fails the check that asks.
proc area_of {master} {
    if {![dict exists $::sizes $master]} { error "no LEF size for $master" }
    tcl::mathop::* {*}[dict get $::sizes $master]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

proc covers {outer inner tolerance} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 + $tolerance && $oy1 <= $iy1 + $tolerance && $ox2 >= $ix2 - $tolerance && $oy2 >= $iy2 - $tolerance}
}

# The outline of a placed component in um.
proc box_of {name} {
    lassign [dict get $::components $name] master status x y orient
    lassign [dict get $::sizes $master] width height
    if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
    list [um $x] [um $y] [expr {[um $x] + $width}] [expr {[um $y] + $height}]
}

# KEEP-OUT
set keepout [list [expr {$die_x2 - $keepout_width_share * ($die_x2 - $die_x1)}] \
                  [expr {$die_y2 - $keepout_height_share * ($die_y2 - $die_y1)}] $die_x2 $die_y2]
set blocked {}
foreach blockage [dict get $def blockages] {
    lassign $blockage layer x1 y1 x2 y2
    if {[covers [list [um $x1] [um $y1] [um $x2] [um $y2]] $keepout 0.5]} { dict set blocked $layer 1 }
}
set missing [lmap layer [concat PLACEMENT [lmap level {1 2 3 4 5 6 7 8 9} { string cat M $level }]] {
    expr {[dict exists $blocked $layer] ? [continue] : $layer}
}]
judge keepout_blocked [expr {![llength $missing]}] [format "%.1f x %.1f um at (%.1f, %.1f), unblocked on: %s" \
    [expr {[lindex $keepout 2] - [lindex $keepout 0]}] [expr {[lindex $keepout 3] - [lindex $keepout 1]}] \
    [lindex $keepout 0] [lindex $keepout 1] [expr {[llength $missing] ? $missing : "none"}]]

set intruders {}
dict for {name entry} $components {
    if {[lindex $entry 1] eq "UNPLACED"} continue
    if {[catch {box_of $name} box]} { set intruders [list "$name: $box"]; break }
    if {[overlaps $box $keepout]} { lappend intruders $name }
}
foreach row [dict get $def rows] {
    lassign $row x y x2
    if {[overlaps [list [um $x] [um $y] [um $x2] [expr {[um $y] + 0.27}]] $keepout]} { lappend intruders "row at y [um $y]" }
}
judge keepout_empty [expr {![llength $intruders]}] "[llength $intruders] cells or rows inside: [lrange $intruders 0 4]"

# UTILIZATION
# The synthesized cells and the macros over the core outside the keep-out. The core is the extent of the rows.
set core_x1 Inf; set core_y1 Inf; set core_x2 -Inf; set core_y2 -Inf
foreach row [dict get $def rows] {
    lassign $row x y x2
    set core_x1 [expr {min($core_x1, [um $x])}]
    set core_y1 [expr {min($core_y1, [um $y])}]
    set core_x2 [expr {max($core_x2, [um $x2])}]
    set core_y2 [expr {max($core_y2, [um $y] + 0.27)}]
}
if {[catch {
    set cell_area 0.0
    dict for {name master} $netlist { set cell_area [expr {$cell_area + [area_of $master]}] }
    set keepout_in_core [expr {max(0.0, $core_x2 - [lindex $keepout 0]) * max(0.0, $core_y2 - [lindex $keepout 1])}]
    set free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_in_core}]
    set utilization [expr {100.0 * $cell_area / $free}]
    judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] [format \
        "%.1f%% (target %.0f%%), %.0f um2 of cells and macros over %.0f um2, core %.1f x %.1f um" \
        $utilization $utilization_target $cell_area $free [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]
} message]} {
    judge utilization 0 $message
}

# PIN SIDES
set wrong {}
set unplaced {}
dict for {name pin} [dict get $def pins] {
    lassign $pin layer x y
    if {$x eq ""} { lappend unplaced $name; continue }
    set x [um $x]; set y [um $y]
    if {[string match s_pix_* $name]} {
        set ok [expr {abs($x - $die_x1) < 1.0}]
        set side west
    } elseif {[string match m_rec_* $name]} {
        set ok [expr {abs($x - $die_x2) < 1.0 && $y < [lindex $keepout 1]}]
        set side "east below the keep-out"
    } else {
        set ok [expr {abs($y - $die_y1) < 1.0}]
        set side south
    }
    if {!$ok} { lappend wrong "$name not $side" }
}
judge pin_sides [expr {![llength $wrong] && ![llength $unplaced]}] \
    "[dict size [dict get $def pins]] pins, [llength $wrong] on a wrong side [lrange $wrong 0 3], [llength $unplaced] unplaced [lrange $unplaced 0 3]"

# MACROS
set macros {}
set problems {}
dict for {name entry} $components {
    lassign $entry master status x y orient
    if {![dict exists $macro_counts $master]} continue
    dict lappend macros $master $name
    if {$status ni {FIXED FIRM}} { lappend problems "$name is $status" }
    if {$orient ni {N FN}} { lappend problems "$name is $orient" }
}
dict for {master count} $macro_counts {
    set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
    if {$found != $count} { lappend problems "$found of $master, not $count" }
}
judge macros_placed [expr {![llength $problems]}] "[llength $problems] problems: [lrange $problems 0 4]"

# Each macro's pin edge (west in N, east in FN) faces a channel, and banks and line buffers face a partner of the
# other orientation across it.
set macro_names [concat {*}[dict values $macros]]
set blocked_fronts {}
set unpaired {}
if {![llength $problems]} {
    foreach name $macro_names {
        lassign [box_of $name] x1 y1 x2 y2
        set facing_east [expr {[lindex [dict get $components $name] 4] eq "FN"}]
        set partner 0
        foreach other $macro_names {
            if {$other eq $name} continue
            lassign [box_of $other] ox1 oy1 ox2 oy2
            if {$oy1 >= $y2 - 1e-6 || $oy2 <= $y1 + 1e-6} continue
            set gap [expr {$facing_east ? $ox1 - $x2 : $x1 - $ox2}]
            if {$gap < -1e-6} continue
            if {$gap < [lindex $pin_channel 0] - 1e-6} { lappend blocked_fronts "$name by $other" }
            set other_east [expr {[lindex [dict get $components $other] 4] eq "FN"}]
            if {$other_east != $facing_east && $gap <= [lindex $pin_channel 1] + 1e-6} { set partner 1 }
        }
        if {!$partner && [regexp {bank_g|image_g|grad_g} $name]} { lappend unpaired $name }
    }
}
judge macro_channels [expr {![llength $problems] && ![llength $blocked_fronts]}] \
    "[llength $blocked_fronts] pin edges closer than [lindex $pin_channel 0] um to a macro: [lrange $blocked_fronts 0 3]"
judge macro_pairs [expr {![llength $problems] && ![llength $unpaired]}] \
    "[llength $unpaired] banks or line buffers face no partner across [join $pin_channel { to }] um: [lrange $unpaired 0 3]"

# Edge-map banks: sixteen each side of the linker spine.
set spine_text "not judged"
set spine_ok 0
if {![llength $problems]} {
    set banks [lmap name [dict get $macros fakeram_256x64] { expr {[regexp {bank_g} $name] ? $name : [continue]} }]
    set middles [lsort -real [lmap name $banks { lassign [box_of $name] x1 y1 x2 y2; expr {($y1 + $y2) / 2} }]]
    if {[llength $banks] == 32} {
        set south_top -Inf; set north_bottom Inf
        foreach name $banks {
            lassign [box_of $name] x1 y1 x2 y2
            if {($y1 + $y2) / 2 <= [lindex $middles 15]} {
                set south_top [expr {max($south_top, $y2)}]
            } else {
                set north_bottom [expr {min($north_bottom, $y1)}]
            }
        }
        set spine [expr {$north_bottom - $south_top}]
        set spine_ok [expr {$spine >= $spine_least}]
        set spine_text [format "%.1f um between the halves (at least %.0f)" $spine $spine_least]
    } else {
        set spine_text "[llength $banks] banks, not 32"
    }
}
judge spine $spine_ok $spine_text

# ROUTING LAYERS
set layer_problems {}
foreach {variable expected} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M$top_signal_layer] {
    if {![regexp -line "^export $variable\\s*\\??=\\s*(\\S+)\\s*$" $config -> value]} {
        lappend layer_problems "$variable is not set"
    } elseif {$value ne $expected} {
        lappend layer_problems "$variable is $value"
    }
}
foreach layer [dict get $def wires] {
    if {![regexp {^M(\d)$} $layer -> level] || $level > $top_signal_layer} { lappend layer_problems "signal wire on $layer" }
}
dict for {name pin} [dict get $def pins] {
    set layer [lindex $pin 0]
    if {![regexp {^M(\d)$} $layer -> level] || $level > $top_signal_layer} { lappend layer_problems "pin $name on '$layer'" }
}
judge routing_layers [expr {![llength $layer_problems]}] \
    "signals on M1 to M$top_signal_layer: [expr {[llength $layer_problems] ? [lrange $layer_problems 0 3] : "held"}]"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chains.tcl]
finish
