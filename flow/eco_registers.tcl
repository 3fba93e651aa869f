set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_touched_nets {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# The cell or port above a clock net, through the tree's buffers and inverters, and whether the net is inverted
# against it.
proc clock_root {net} {
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list [$net getName] $inverted] }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return [list [$inst getName] $inverted] }
        set inverted [expr {$inverted ^ [is_inverter $inst]}]
        set net [[$inst findITerm A] getNet]
    }
}

proc module_of {name} {
    string range $name 0 [string last . $name]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# NEW REGISTERS
# Flip-flops that the base does not hold: the turn records of the contexts.
set new_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $::eco_base [$inst getName]]} continue
    if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]]} continue
    lappend new_flops $inst
}
utl::info FLW 963 "New registers: [llength $new_flops]."

# Flops of the base by module, with their scan connections.
set module_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $::eco_base [$inst getName]]} continue
    dict lappend module_flops [module_of [$inst getName]] $inst
}

set report {}
foreach flop $new_flops {
    set name [$flop getName]
    set module [module_of $name]
    if {![dict exists $module_flops $module]} {
        utl::error FLW 964 "No scan flop of the base shares the module of $name."
    }
    set neighbours [dict get $module_flops $module]

    # PLACE
    # Beside the cells that drive and read the register.
    set xs {}
    set ys {}
    foreach pin {D QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $flop} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        utl::error FLW 965 "Register $name has no connected cells to be placed beside."
    }
    set location [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]

    # CLOCK LEAF
    # The nearest net of the existing tree that clocks flops of the same module from the same gate, in the same
    # polarity. No clock buffer is added.
    set clock [[$flop findITerm CLK] getNet]
    set root [clock_root $clock]
    set best ""
    set best_distance 0
    set seen [dict create]
    foreach neighbour $neighbours {
        set leaf [[$neighbour findITerm CLK] getNet]
        if {[dict exists $seen [$leaf getName]]} continue
        dict set seen [$leaf getName] 1
        if {[clock_root $leaf] ne $root} continue
        set driver [driver_of $leaf]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
        set leaf_distance [distance [[$driver getInst] getLocation] $location]
        if {$best eq "" || $leaf_distance < $best_distance} {
            set best $leaf
            set best_distance $leaf_distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 966 "No clock leaf of [lindex $root 0] clocks flops of $module near $name."
    }

    # SCAN FLOP
    # Swapped as in the floorplan step, for the cell of the same size and threshold.
    regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} [[$flop getMaster] getName] -> size flavour
    set nets [dict create]
    foreach pin {D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm CLK] connect $best
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    lappend ::eco_touched_nets [$best getName]

    # SCAN CHAIN
    # The flop goes in front of the nearest flop of its module whose scan input comes from another flop,
    # and takes over that input.
    set next ""
    foreach neighbour $neighbours {
        set scan_in [[$neighbour findITerm SI] getNet]
        if {$scan_in eq "NULL"} continue
        set source $scan_in
        while {[set driver [driver_of $source]] ne "" && [is_repeater [$driver getInst]]} {
            set source [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
        set neighbour_distance [distance [$neighbour getLocation] $location]
        if {$next eq "" || $neighbour_distance < $next_distance} {
            set next $neighbour
            set next_distance $neighbour_distance
            set previous [$driver getInst]
        }
    }
    if {$next eq ""} {
        utl::error FLW 967 "No chain of $module passes near $name."
    }
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] connect [dict get $nets QN]
    lappend ::eco_touched_nets [$scan_in getName] [[dict get $nets QN] getName]
    lappend neighbours $flop
    dict set module_flops $module $neighbours
    lappend report [list $name [$best getName] [$previous getName] [$next getName] {*}$location]
}

set file [open $::env(REPORTS_DIR)/eco_registers.txt w]
foreach line $report {
    puts $file [join $line "\t"]
}
close $file
utl::info FLW 968 "New registers placed, clocked from existing leaves and stitched: [llength $report]."
