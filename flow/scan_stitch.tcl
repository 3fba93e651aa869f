set block [ord::get_db_block]

# Cells that pass a clock or a signal straight through, by the pin that they read.
proc through_pin {master} {
    if {[string match ICG* $master]} { return CLK }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { return A }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port that clocks a flop, through clock gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[dict exists $::scan_clock_memo [$net getName]]} { return [dict get $::scan_clock_memo [$net getName]] }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set pin [through_pin [[[$driver getInst] getMaster] getName]]
        if {$pin eq ""} { return "" }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
    return ""
}

# A flop whose D comes straight from a port or from a flop of the other clock may be a synchroniser's first
# stage, and no chain may end on one.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $domain}]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# CHAIN MEMBERS
set ::scan_clock_memo [dict create]
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $domain]} {
        utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$domain', not clk or ring_clk."
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
}

# CHAIN ORDER
# Sixteen chains on clk take equal shares of the flops by x, west to east, and the one chain on ring_clk takes
# all of its flops. Each chain climbs the west half of its stripe and comes back down the east half, so that it
# starts and ends at the south edge where the scan ports are.
proc stripe_order {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lmap member [concat $west $east] { lindex $member 0 }
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    lappend chains [stripe_order [lrange $core_flops $first $last]]
}
lappend chains [stripe_order [dict get $flops ring_clk]]

# STITCHING
# SDFH has only QN, so every stage inverts, which the shift patterns allow for.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set report {}
set chain 0
foreach members $chains {
    set domain [expr {$chain == 16 ? "ring_clk" : "clk"}]
    if {![llength $members]} {
        utl::error FLW 921 "Scan chain $chain has no flops."
    }

    # A chain that would end on a possible first stage ends on the nearest flop before it that is not one.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [first_stage [lindex $members $end] $domain]} { incr end -1 }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # The RTL ties the scan outputs low. The tie cell goes, and the last flop drives the port.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$tied getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
        }
    }
    $bterm connect $previous
    lappend report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr chain
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
utl::info FLW 922 "Stitched 17 scan chains of [dict size $flops] clocks: [lmap line $report {lindex $line 3}] flops."
