lassign $argv mode netlist members_file output

set channel [open $netlist]
set text [read $channel]
close $channel

set members {}
set channel [open $members_file]
while {[gets $channel line] >= 0} {
    regexp {^(\d+) (\d+) (.*)$} $line -> chain position inst
    dict lappend members $chain $inst
}
close $channel

proc middle_flop {chain} {
    set flops [dict get $::members $chain]
    if {[llength $flops] < 3} { error "chain $chain has [llength $flops] flops" }
    lindex $flops [expr {[llength $flops] / 2}]
}

# The span of an instance statement and the net on its SI pin.
set si_pattern {\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)}
proc scan_input {inst} {
    set start [string first " $inst " $::text]
    if {$start < 0} { error "$inst not found" }
    set stop [string first ";" $::text $start]
    if {![regexp -indices $::si_pattern [string range $::text $start $stop] whole net]} {
        error "$inst has no SI pin"
    }
    list [expr {$start + [lindex $whole 0]}] [expr {$start + [lindex $whole 1]}] \
        [string range $::text [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]]
}

# A broken chain takes the scan input of its middle flop from a constant. Two crossed chains trade the scan
# inputs of their middle flops, so that each one's tail follows the other's head.
switch $mode {
    broken {
        set inst [middle_flop 5]
        lassign [scan_input $inst] first last
        set text [string replace $text $first $last ".SI(1'b0)"]
        puts "chain 5 cut at $inst"
    }
    crossed {
        set east [middle_flop 4]
        set west [middle_flop 3]
        lassign [scan_input $east] east_first east_last east_net
        lassign [scan_input $west] west_first west_last west_net
        set text [string replace $text $east_first $east_last ".SI($west_net)"]
        lassign [scan_input $west] west_first west_last
        set text [string replace $text $west_first $west_last ".SI($east_net)"]
        puts "chains 3 and 4 crossed at $west and $east"
    }
    default {
        error "mode $mode is neither broken nor crossed"
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
