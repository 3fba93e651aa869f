# SCAN CHAINS
# Read from the nets of the layout. Buffers and inverter pairs that the flow puts on the way (port, hold and tree
# buffers) are followed. Before stitching the check says so and fails.

set nets [dict get $def nets]
set net_of {}
dict for {net connections} $nets {
    foreach {inst pin} $connections { dict set net_of $inst/$pin $net }
}
set output_pins {Y QN Q GCLK CON SN H L}
set input_ports {}
dict for {name pin} [dict get $def pins] {
    if {[lindex $pin 3] eq "INPUT"} { dict set input_ports $name 1 }
}

proc master_of {inst} { lindex [dict get $::components $inst] 0 }
proc is_buffer {master} { regexp {^(BUF|HB|CKBUF)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }
proc is_flop {master} { regexp {^(SDF|DFF)} $master }

proc driver_of {net} {
    foreach {inst pin} [dict get $::nets $net] {
        if {$inst eq "PIN"} {
            if {[dict exists $::input_ports $pin]} { return [list PIN $pin] }
        } elseif {$pin in $::output_pins} {
            return [list $inst $pin]
        }
    }
    return {}
}

# Back through buffers and inverters to the first cell or port that is neither, with the number of inversions.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        lassign [driver_of $net] inst pin
        if {$inst eq "" || $inst eq "PIN"} { return [list $inst $pin $inversions] }
        set master [master_of $inst]
        if {[is_inverter $master]} {
            incr inversions
        } elseif {![is_buffer $master]} {
            return [list $inst $pin $inversions]
        }
        set net [dict get $::net_of $inst/A]
    }
    return {}
}

# The port that clocks a flop, back through clock buffers, inverters and gates.
proc clock_of {inst} {
    set net [dict get $::net_of $inst/CLK]
    for {set depth 0} {$depth < 200} {incr depth} {
        if {[dict exists $::clock_memo $net]} { return [dict get $::clock_memo $net] }
        lassign [driver_of $net] source pin
        if {$source eq "PIN"} { dict set ::clock_memo $net $pin; return $pin }
        if {$source eq ""} { return "" }
        set master [master_of $source]
        if {[string match ICG* $master]} {
            set net [dict get $::net_of $source/CLK]
        } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
            set net [dict get $::net_of $source/A]
        } else {
            return ""
        }
    }
    return ""
}

# Forward from a net through buffers and inverter pairs to the scan inputs and scan ports that it reaches.
proc scan_loads {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach {inst pin} [dict get $::nets $net] {
            if {$inst eq "PIN"} {
                if {!$inverted && [string match scan_out* $pin]} { lappend found [list PIN $pin] }
            } elseif {$pin eq "SI"} {
                if {!$inverted} { lappend found [list $inst SI] }
            } elseif {$pin eq "A" && [dict exists $::net_of $inst/Y]} {
                set master [master_of $inst]
                if {[is_buffer $master]} {
                    lappend queue [dict get $::net_of $inst/Y] $inverted
                } elseif {[is_inverter $master]} {
                    lappend queue [dict get $::net_of $inst/Y] [expr {!$inverted}]
                }
            }
        }
    }
    return $found
}

set clock_memo {}
set scan_flops {}
set plain_flops {}
dict for {name entry} $components {
    set master [lindex $entry 0]
    if {[string match SDFH* $master]} {
        dict set scan_flops $name 1
    } elseif {[is_flop $master]} {
        dict set plain_flops $name $master
    }
}

set stitched [expr {[llength [lsearch -all -glob [dict keys $net_of] */SI]] > 0}]
if {!$stitched} {
    judge scan_chains 0 "[dict size $scan_flops] scan flops, none stitched yet"
} elseif {[catch {
    set chain_problems {}
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set domain [expr {$chain == 16 ? "ring_clk" : "clk"}]
        set port "scan_in\[$chain\]"
        if {![dict exists $net_of PIN/$port]} { lappend chain_problems "$port has no net"; continue }
        set net [dict get $net_of PIN/$port]
        set length 0
        set last ""
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} { lappend chain_problems "chain $chain forks or stops after $length flops ($loads)"; break }
            lassign [lindex $loads 0] inst pin
            if {$inst eq "PIN"} {
                if {$pin ne "scan_out\[$chain\]"} { lappend chain_problems "chain $chain ends on $pin" }
                break
            }
            if {[dict exists $on_chain $inst]} { lappend chain_problems "$inst is on two chains or loops"; break }
            if {![dict exists $scan_flops $inst]} { lappend chain_problems "$inst on chain $chain is no scan flop"; break }
            dict set on_chain $inst $chain
            if {[clock_of $inst] ne $domain} { lappend chain_problems "$inst on chain $chain is clocked by '[clock_of $inst]'" }
            incr length
            set last $inst
            set net [dict get $net_of $inst/QN]
        }
        lappend lengths $length

        # A chain's last flop must not be a synchroniser's first stage.
        if {$last ne ""} {
            lassign [source_of [dict get $net_of $last/D]] source pin
            if {$source eq "PIN" || ($source ne "" && [is_flop [master_of $source]] && [clock_of $source] ne $domain)} {
                lappend chain_problems "chain $chain ends on $last, which takes D from [expr {$source eq "PIN" ? "port $pin" : "another clock"}]"
            }
        }
    }
    set off_chain [lmap name [dict keys $scan_flops] { expr {[dict exists $on_chain $name] ? [continue] : $name} }]
    if {[llength $off_chain]} { lappend chain_problems "[llength $off_chain] scan flops on no chain: [lrange $off_chain 0 2]" }

    # Only the asynchronous-clear flops stay off the chains: the handshake registers and the reset synchronisers.
    set plain [lmap {name master} $plain_flops { expr {[string match DFFASRHQN* $master] ? [continue] : $name} }]
    if {[llength $plain]} { lappend chain_problems "[llength $plain] plain flops without a clear: [lrange $plain 0 2]" }

    # Every scan enable comes from scan_en.
    set enables 0
    foreach name [dict keys $scan_flops] {
        lassign [source_of [dict get $net_of $name/SE]] source pin inversions
        if {$source ne "PIN" || $pin ne "scan_en" || $inversions % 2} { incr enables }
    }
    if {$enables} { lappend chain_problems "$enables scan enables not driven from scan_en" }

    judge scan_chains [expr {![llength $chain_problems]}] \
        "lengths $lengths, [dict size $plain_flops] flops off the chains; [expr {[llength $chain_problems] ? [lrange $chain_problems 0 3] : "no problems"}]"
} message]} {
    judge scan_chains 0 "not traced: $message"
}
