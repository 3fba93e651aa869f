source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# PLACED TIMING
# Clocks are still ideal here. Setup counts at the slow corner, hold at both.
set summary {}
foreach {corner side} {slow max slow min fast min} {
    set worst [worst_slack -corner $corner -$side]
    set total [total_negative_slack -corner $corner -$side]
    lappend summary [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        $worst $total]
}
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set file [open $report w]
puts $file [join $summary \n]
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [join $summary \n]
