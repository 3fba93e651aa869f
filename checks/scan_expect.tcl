lassign $argv netlist output members_file
set chain_count 17
set output_pins {Y QN Q GCLK H L CON SN}

if {![file readable $netlist]} {
    puts "FAIL scan_expect: $netlist cannot be read"
    exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp {\mmodule hsce\M} $text]} {
    puts "FAIL scan_expect: $netlist holds no module hsce"
    exit 1
}

# INSTANCES
# Each instance statement gives its master, its name and its pin connections. Escaped names end at a space.
set masters {}
set driver {}
set inputs {}
set statement_pattern {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$}
set pin_pattern {\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)}
foreach statement [split $text ";"] {
    if {![regexp $statement_pattern $statement -> master name pins]} continue
    if {$master in {module input output inout wire assign reg}} continue
    set name [string trim $name]
    dict set masters $name $master
    foreach {- pin net} [regexp -all -inline $pin_pattern $pins] {
        set net [string trim $net]
        if {$pin in $output_pins} {
            dict set driver $net [list $name $pin]
        } else {
            dict set inputs $name/$pin $net
        }
    }
}
if {![dict size $masters]} {
    puts "FAIL scan_expect: no instances parsed in $netlist"
    exit 1
}

proc input_of {inst pin} {
    if {[dict exists $::inputs $inst/$pin]} { return [dict get $::inputs $inst/$pin] }
    return "(open $inst/$pin)"
}

# CHAINS
# Back from each scan_out through buffers, inverters and scan flops, each flop reached by its SI pin. A chain
# that starts anywhere but its own scan_in is written as found, so that the flush, not this trace, fails it.
set lengths {}
set inversions {}
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_out\[$chain\]"
    set length 0
    set inverted 0
    set source ""
    set flops {}
    while {$source eq ""} {
        if {[regexp {^scan_in\[\d+\]$} $net] || [regexp {^\d*'b[01xz]$} $net]} {
            set source $net
        } elseif {![dict exists $driver $net]} {
            set source "undriven net $net"
        } else {
            lassign [dict get $driver $net] inst pin
            set master [dict get $masters $inst]
            if {[regexp {^(BUF|HB|CKBUF)} $master]} {
                set net [input_of $inst A]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set inverted [expr {!$inverted}]
                set net [input_of $inst A]
            } elseif {[string match SDFH* $master] && $pin eq "QN"} {
                incr length
                lappend flops $inst
                set inverted [expr {!$inverted}]
                set net [input_of $inst SI]
            } else {
                set source "$master $inst"
            }
        }
        if {$length > 100000} { set source "a loop" }
    }
    lappend lengths $length
    lappend inversions $inverted
    lappend members [lreverse $flops]
    puts [format "chain %2d  %5d flops  %s  from %s" $chain $length [expr {$inverted ? "inverting" : "same"}] $source]
}

# EXPECTATIONS
# Lengths and inversions for the bench, and the flops of each chain from scan_in to scan_out.
set file [open $output w]
puts $file "localparam int CHAIN_COUNT = $chain_count;"
puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $file
if {$members_file ne ""} {
    set file [open $members_file w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set position 0
        foreach inst [lindex $members $chain] {
            puts $file "$chain $position $inst"
            incr position
        }
    }
    close $file
}
