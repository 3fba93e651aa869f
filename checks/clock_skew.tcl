set corner $::env(CLOCK_SKEW_CORNER)
set report_file $::env(CLOCK_SKEW_REPORT)
set results {}
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL clock_skew: $text"
}

proc finish {} {
    set file [open $::report_file w]
    puts $file [join $::results \n]
    foreach text $::failures { puts $file "FAIL clock_skew: $text" }
    close $file
    puts [join $::results \n]
    if {[llength $::failures]} { exit 1 }
    puts "PASS clock_skew $::corner"
    exit 0
}

# BOUNDS
# The port registers of a clock must lie within its functional setup uncertainty of the mean arrival of all
# its flops. The port budgets count from that mean and leave the tree no other room.
set bounds {}
set channel [open $::env(CLOCK_SKEW_LIMITS)]
set limits [read $channel]
close $channel
foreach block [lrange [split [regsub -all {\[\[timing\.clock\]\]} $limits "\x01"] "\x01"] 1 end] {
    if {![regexp {name\s*=\s*"([^"]+)"} $block -> name]} continue
    if {![regexp {modes\s*=\s*\[[^\]]*"func"} $block]} continue
    if {[regexp {uncertainty_ns\s*=\s*\[\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $block -> hold setup]} {
        dict set bounds $name [expr {$setup * 1000.0}]
    }
}
foreach clock {clk ring_clk} {
    if {![dict exists $bounds $clock]} {
        fail "no functional setup uncertainty for $clock in $::env(CLOCK_SKEW_LIMITS)"
        finish
    }
}

# DESIGN
define_corners $corner
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
    read_liberty -corner $corner $library
}
if {![file readable $::env(CLOCK_SKEW_DATABASE)]} {
    fail "$::env(CLOCK_SKEW_DATABASE) cannot be read"
    finish
}
read_db $::env(CLOCK_SKEW_DATABASE)
source [file join [file dirname [info script]] .. constraints func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
# Registers that a port reaches, or that reach one: those of the data and handshake ports, and those of the
# scan ports. The scan ports are reported only, because their shift budget of 4 ns leaves the tree room.
set block [ord::get_db_block]
set outside_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $outside_ports} continue
    set group [expr {[string match scan_* $name] ? "scan" : "ports"}]
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        dict set port_registers $group [get_full_name [get_cells -of_objects $pin]] $name
    }
}

# Midway between the early and the late clock arrival, as the port budgets take it.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "[get_full_name $pin] has no clock arrival"
    }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# CLOCKS
foreach clock {clk ring_clk} {
    set net [[$block findBTerm $clock] getNet]
    set fanout [expr {$net eq "NULL" ? 0 : [$net getITermCount]}]
    if {$fanout > 64} {
        fail "$clock has no tree: its port drives $fanout pins"
        continue
    }

    set flops {}
    set macros {}
    set ports {ports {} scan {}}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} continue
        set time [arrival $pin]
        if {[string match fake* $master]} {
            lappend macros $time
            continue
        }
        lappend flops $time
        foreach group {ports scan} {
            if {[dict exists $port_registers $group $name]} {
                dict lappend ports $group [list $name $time [dict get $port_registers $group $name]]
            }
        }
    }
    if {![llength $flops] || ![llength [dict get $ports ports]]} {
        fail "$clock has [llength $flops] flops and [llength [dict get $ports ports]] port registers"
        continue
    }

    lassign [summary $flops] first mean last
    lappend results [format "%-8s %-4s flops  %5d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $clock $corner [llength $flops] $first $last $mean [expr {$last - $first}]]
    if {[llength $macros]} {
        lassign [summary $macros] macro_first macro_mean macro_last
        lappend results [format "%-8s %-4s macros %5d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
            $clock $corner [llength $macros] $macro_first $macro_last $macro_mean [expr {$macro_last - $macro_first}]]
    }

    set bound [dict get $bounds $clock]
    dict for {group members} $ports {
        if {![llength $members]} continue
        set ranked [lsort -real -index 1 $members]
        lappend results [format "%-8s %-4s %-6s %5d  %+6.1f to %+6.1f ps around the mean%s" \
            $clock $corner $group [llength $members] [expr {[lindex $ranked 0 1] - $mean}] \
            [expr {[lindex $ranked end 1] - $mean}] [expr {$group eq "ports" ? [format ", bound %.1f ps" $bound] : ""}]]
        if {$group ne "ports"} continue
        set outside {}
        foreach entry $members {
            lassign $entry name time port
            set offset [expr {$time - $mean}]
            if {abs($offset) > $bound} { lappend outside [list $name $offset $port] }
        }
        foreach entry [lrange [lsort -real -decreasing -index 1 [lmap entry $outside {
                list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1] [lindex $entry 2] }]] 0 2] {
            lassign $entry name - offset port
            fail [format "%s %s register %s of port %s at %+.1f ps from the mean" $clock $corner $name $port $offset]
        }
        if {[llength $outside] > 3} {
            fail "$clock $corner [llength $outside] port registers outside the bound"
        }
    }
}

finish
