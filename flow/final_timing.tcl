# FINAL TIMING
# The stock report reads the parasitics once for all corners, which left fast-corner hold a few picoseconds off
# sign-off's, so each corner reads them again here.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set lines {}
foreach {corner side check} {slow max setup slow min hold fast min hold} {
    lappend lines [format "%-5s %-5s worst %9.1f ps  total %11.1f ps" $corner $check \
        [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
}
set file [open $::env(REPORTS_DIR)/6_final_slack.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

set report $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
