source [file join [file dirname [info script]] def_reader.tcl]

# SLVT SHARE
# The die's leakage budget allows at most a quarter of the logic cells in SLVT.
set limit 0.25

# A miss listed in signoff/pending under the key that the call names is reported as open.
if {[llength $argv] != 1 && [llength $argv] != 3} {
    puts "usage: tclsh checks/slvt_share.tcl NETLIST.v|LAYOUT.def ?KEY PENDING?"
    exit 2
}
lassign $argv file key pending
set listed 0
if {$key ne ""} {
    if {[catch {open $pending} handle]} {
        puts "FAIL slvt_share: $pending cannot be read"
        exit 1
    }
    foreach row [split [read $handle] \n] {
        if {[lindex [split $row] 0] eq $key} { set listed 1 }
    }
    close $handle
}
if {[catch {
    if {[string match *.def $file]} {
        set cells [dict map {name entry} [dict get [read_def $file] components] { lindex $entry 0 }]
    } else {
        set cells [read_netlist_cells $file]
    }
} message]} {
    puts "FAIL slvt_share: $message"
    exit 1
}

set counts [dict create L 0 SL 0 R 0]
set unknown {}
dict for {name master} $cells {
    if {![string match *_ASAP7_75t_* $master] || [is_physical $master]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        lappend unknown $master
        continue
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown]} {
    puts "FAIL slvt_share: cells of no known threshold: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt_share: no standard cells found in $file"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
set line [format "SLVT %d of %d logic cells (%.1f%%), LVT %d, RVT %d, limit %.0f%%" [dict get $counts SL] $total \
    [expr {100 * $share}] [dict get $counts L] [dict get $counts R] [expr {100 * $limit}]]
if {$share > $limit && $listed} {
    puts "OPEN slvt_share: $line (pending as $key)"
    exit 0
}
if {$share > $limit} {
    puts "FAIL slvt_share: $line"
    exit 1
}
puts "PASS slvt_share: $line"
