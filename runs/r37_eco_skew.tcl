# USEFUL SKEW
# The change's longest paths end at a few registers whose clock arrives up to 60 ps before that of the engine
# registers that launch them, and repair leaves those ends a few tens of picoseconds short. Where a register's
# own paths out, and hold into its data input, have room, delay buffers on its clock pin move its edge later, by
# the miss or by what the room allows. The scan input's hold, a short path from the chain's last flop, is left
# to the repair round that follows and takes the rest. The ends are judged on global routes, like the repair
# before this step.
set skew_margin 5.0
set skew_cell BUFx2_ASAP7_75t_L
set skew_most 4
set skew_step 12.0

proc worst_from {pin side} {
    set ends [find_timing_paths -from $pin -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} { return 1e6 }
    return [get_property [lindex $ends 0] slack]
}

proc worst_to {pin side} {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} { return 1e6 }
    return [get_property [lindex $ends 0] slack]
}

proc worst_hold_into {register} {
    set worst 1e6
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[regexp {/(CLK|SI|SE)$} [get_full_name $pin]]} continue
        set worst [expr {min($worst, [worst_to $pin min])}]
    }
    return $worst
}

estimate_parasitics -global_routing
set skew_ends [lmap end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {get_full_name [get_property $end endpoint]}]
set skewed {}
foreach data_name $skew_ends {
    set data_pin [get_pins $data_name]
    set name [get_full_name [get_cells -of_objects $data_pin]]
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] != 1 || [lsearch -exact $skewed $name] >= 0} continue

    set buffers 0
    while {$buffers < $skew_most} {
        set miss [expr {-[worst_to $data_pin max]}]
        if {$miss <= 0} break
        set out [worst_from $clock_pin max]
        set hold [worst_hold_into [get_cells $name]]
        set room [expr {min($out, $hold) - $skew_margin}]
        if {$room < $skew_step} {
            utl::info FLW 973 "No room to skew $name: miss [format %.1f $miss] ps, out [format %.1f $out] ps, hold [format %.1f $hold] ps."
            break
        }
        set place [[[ord::get_db_block] findInst $name] getLocation]
        global_route -start_incremental
        insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -buffer_name skew -net_name skew \
            -location [lmap value $place {ord::dbu_to_microns $value}]
        incr buffers
        place_changed [ord::get_db_block]
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
        estimate_parasitics -global_routing
    }
    if {$buffers} {
        lappend skewed $name
        utl::info FLW 974 "$name: $buffers clock delay buffers, slack [format %.1f [worst_to $data_pin max]] ps."
    }
}
utl::info FLW 975 "Useful skew on [llength $skewed] registers."
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing_helper
place_changed [ord::get_db_block]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
