source [file join [file dirname [info script]] def_reader.tcl]

# SLVT SHARE
# The die's leakage budget allows at most a quarter of the logic cells in SLVT.
set limit 0.25

if {[llength $argv] != 1} {
    puts "usage: tclsh checks/slvt_share.tcl NETLIST.v|LAYOUT.def"
    exit 2
}
set file [lindex $argv 0]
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
if {$share > $limit} {
    puts "FAIL slvt_share: $line"
    exit 1
}
puts "PASS slvt_share: $line"
