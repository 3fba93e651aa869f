# SETUP AFTER THE DETAILED ROUTE
# The detailed route makes a few paths slower than the global route's estimate had them (run r45: two window
# registers 6.7 ps short, on a path through an OR4x1 of 193 ps). Where the extracted route misses setup at the
# slow corner, the logic cells on the missing paths are tried in each size and threshold, only the changed cells
# may move, and their nets are routed again. Registers stay as they are, since their clock pins load the tree.
set_propagated_clock [all_clocks]
source $::env(HSCE_ROOT)/flow/dont_use.tcl
source $::env(HSCE_ROOT)/flow/final_layers.tcl
set block [ord::get_db_block]

proc extract_route {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_route.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
    }
}

proc slacks {} {
    list [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min]
}

proc report_slacks {label} {
    lassign [slacks] setup total slow_hold fast_hold
    utl::info FLW 970 [format "%s: setup %.1f ps (total %.1f ps), hold %.1f ps slow, %.1f ps fast." \
        $label $setup $total $slow_hold $fast_hold]
}

extract_route
report_slacks "Detailed route"

if {[worst_slack -corner slow -max] < 0} {
    # SIZES AND THRESHOLDS
    # Every drive strength of the cell's function in LVT and SLVT. The barred cells (the fractional drives and
    # RVT) never match. A swap to SLVT is refused once a quarter of the logic cells are SLVT, the share that the
    # leakage budget allows.
    proc is_logic {master} {
        expr {[regexp {_ASAP7_75t_(L|SL|R)$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}
    }

    proc variants {master} {
        if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(L|SL)$} $master -> function]} { return {} }
        set names {}
        foreach cell [get_lib_cells -quiet "*/${function}x*_ASAP7_75t_*"] {
            set name [get_name $cell]
            if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_(L|SL)\$" $name]} {
                lappend names $name
            }
        }
        lsort -unique $names
    }

    proc cell_state {inst} {
        list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }

    set before [dict create]
    set logic_cells 0
    set slvt_cells 0
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
        set master [[$inst getMaster] getName]
        if {![is_logic $master]} continue
        incr logic_cells
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt_cells }
    }
    set slvt_limit [expr {int(0.25 * $logic_cells)}]

    # The cell that gives the best worst slack, then the best total, is kept, as long as hold keeps 5 ps.
    global_route -start_incremental
    set setup_margin 5.0
    set hold_floor 5.0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set changes 0
        set tried [dict create]
        foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 4 \
            -slack_max $setup_margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq "" || [get_property $pin direction] ne "output"} continue
                set name [get_full_name $cell]
                if {[dict exists $tried $name]} continue
                dict set tried $name 1
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue

                set original [[$inst getMaster] getName]
                set best $original
                set best_slacks [slacks]
                foreach candidate [variants $original] {
                    if {$candidate eq $original} continue
                    if {[string match *_SL $candidate] && ![string match *_SL $original] && $slvt_cells >= $slvt_limit} continue
                    replace_cell $cell $candidate
                    lassign [slacks] setup total slow_hold fast_hold
                    if {$slow_hold < $hold_floor || $fast_hold < $hold_floor} continue
                    lassign $best_slacks best_setup best_total
                    if {$setup > $best_setup + 0.05 || ($setup > $best_setup - 0.01 && $total > $best_total + 0.1)} {
                        set best $candidate
                        set best_slacks [slacks]
                    }
                }
                replace_cell $cell $best
                if {$best ne $original} {
                    incr changes
                    incr slvt_cells [expr {[string match *_SL $best] - [string match *_SL $original]}]
                    utl::info FLW 971 "$name: $original to $best."
                }
            }
        }
        report_slacks "Sizing pass $pass, $changes cells"
        if {$changes == 0 || [worst_slack -corner slow -max] >= $setup_margin} break
    }

    # LEGALIZATION
    # Only the resized cells may move. Every other cell is locked where the route left it.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # WIRES OF THE CHANGED CELLS
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} { lappend changed $inst }
    }
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::info FLW 972 "[llength $changed] cells resized or moved, wires of [dict size $touched] nets routed again."
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_fix.rpt
    set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
    detailed_route {*}$::all_args
    if {![design_is_routed]} {
        utl::error FLW 973 "The setup fix leaves unrouted nets."
    }
    source $::env(HSCE_ROOT)/flow/route_again.tcl
    extract_route
    report_slacks "After the setup fix"
}
