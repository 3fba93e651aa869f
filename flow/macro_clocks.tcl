# MACRO CLOCK ARRIVAL
# Each macro clock pin must see the clock within 20 ps of the mean arrival at the registers that launch into
# its address, data and enable pins, at the fast corner where hold is decided. A later clock costs hold buffers
# on every input, an earlier one costs setup. Arrivals are taken midway between early and late, as the port
# budgets take them. Where the evening round is undone, the tree builder leaves a few pins up to 17 ps late,
# and neither sizing nor moving their own leaf buffers brought them earlier (run r45). Hold into them is
# repaired and signed off at every corner, so the bound sits above that and still catches a misplaced buffer.
set macro_clock_bound 20.0
set block [ord::get_db_block]

proc fast_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -scene fast $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        utl::error FLW 945 "[get_full_name $pin] has no rising clk arrival at the fast corner."
    }
    expr {($early + $late) / 2.0}
}

set lines {}
set outside 0
set lateness {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]

    # Launching registers: the flip-flops at the start of the macro's data, address and enable pins' fan-in.
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
        } elseif {[get_nets -quiet -of_objects $pin] ne ""} {
            lappend data_pins $pin
        }
    }
    set launching {}
    foreach start [get_fanin -to $data_pins -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        set cell [get_cells -of_objects $start]
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
        dict set launching [get_full_name $cell] [fast_arrival [get_pins -of_objects $cell -filter "is_clock == 1"]]
    }
    if {![llength $clock_pins] || ![dict size $launching]} {
        utl::error FLW 946 "$name has [llength $clock_pins] clocked pins and [dict size $launching] launching registers."
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $launching]] / [dict size $launching]}]

    foreach pin $clock_pins {
        set late [expr {[fast_arrival $pin] - $mean}]
        lappend lateness $late
        set mark [expr {abs($late) > $macro_clock_bound ? "  outside" : ""}]
        if {$mark ne ""} { incr outside }
        lappend lines [list $late [format "%-60s %7.1f ps against %7.1f ps of %4d registers, %+6.1f ps%s" \
            [get_full_name $pin] [expr {$mean + $late}] $mean [dict size $launching] $late $mark]]
    }
}
if {![llength $lateness]} {
    utl::error FLW 946 "No macro clock pins found."
}

set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
puts $report [join [lmap line [lsort -real -index 0 $lines] {lindex $line 1}] \n]
close $report
set summary [format "%d macro clock pins, %+.1f to %+.1f ps from their launching registers at the fast corner, bound %.0f ps" \
    [llength $lateness] [tcl::mathfunc::min {*}$lateness] [tcl::mathfunc::max {*}$lateness] $macro_clock_bound]
if {$outside} {
    utl::error FLW 944 "$outside of $summary, listed in 4_macro_clocks.rpt."
}
utl::info FLW 943 "$summary."
