# ROUTE AGAIN
# The router ends a call once its count of violations stops falling, and a further call goes on from the wires
# that it left. Run r45's first call left 231 violations, shorts among them. Up to three more calls are made
# while any violation is left, and the route check judges what remains.
proc ::route_violations {} {
    set report $::env(REPORTS_DIR)/5_route_drc.rpt
    if {![file exists $report]} {
        utl::error FLW 961 "The router wrote no violation report, $report."
    }
    set handle [open $report]
    set count [llength [regexp -all -inline -line {^violation type:} [read $handle]]]
    close $handle
    return $count
}

set calls 0
while {[set left [route_violations]] && $calls < 3} {
    incr calls
    utl::info FLW 962 "$left routing violations left, call $calls of the router from the wires left."
    detailed_route {*}$::all_args
}
utl::info FLW 963 "[route_violations] routing violations left after [expr {$calls + 1}] calls of the router."
