source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_6_route.odb eco_6_route.sdc
set_propagated_clock [all_clocks]
source $::env(HSCE_ROOT)/flow/dont_use.tcl
source $::env(HSCE_ROOT)/flow/final_layers.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_6_route.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_6_route.spef
}

proc slacks {} {
    list [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min]
}

proc report_slacks {label} {
    lassign [slacks] setup total slow_hold fast_hold
    utl::info FLW 980 [format "%s: setup %.1f ps (total %.1f ps), hold %.1f ps slow, %.1f ps fast." \
        $label $setup $total $slow_hold $fast_hold]
}

report_slacks "Routed change"
report_checks -path_delay max -corner slow -group_path_count 8 -format end

# STATE BEFORE THE FIX
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# The tree, its sinks and every clock net's connections and wires must come out of the stage as they went in.
proc clock_network {block} {
    set network {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
        }
        set wire [$net getWire]
        set shape [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count]]}]
        lappend network [list [$net getName] $shape [lsort $pins]]
    }
    lsort $network
}

set clocks_before [clock_network $block]

# SLVT SHARE
# The die's leakage budget allows at most a quarter of the logic cells in SLVT, so a swap to SLVT is refused at
# that share.
proc is_logic {master} {
    expr {[regexp {_ASAP7_75t_(L|SL|R)$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}
}

set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_logic $master]} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt_cells }
}
set slvt_limit [expr {int(0.25 * $logic_cells)}]
utl::info FLW 981 "SLVT cells: $slvt_cells of $logic_cells, at most $slvt_limit."

# SIZES AND THRESHOLDS
# Every drive strength of the cell's function in LVT and SLVT. The barred cells (the fractional drives and RVT)
# never match.
proc variants {master} {
    if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(L|SL)$} $master -> function]} { return {} }
    set names {}
    foreach cell [get_lib_cells -quiet "*/${function}x*_ASAP7_75t_*"] {
        set name [get_name $cell]
        if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_(L|SL)\$" $name]} { lappend names $name }
    }
    lsort -unique $names
}

# Combinational cells on the worst late paths are tried in each size and threshold, and the one that gives the best
# worst slack, then the best total, is kept. Registers stay as they are, since their clock pins load the tree.
remove_fillers
global_route -start_incremental

set setup_margin 5.0
set hold_floor 5.0
for {set pass 1} {$pass <= 8} {incr pass} {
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
            if {[[$inst getMaster] isSequential]} continue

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
                utl::info FLW 982 "$name: $original to $best."
            }
        }
    }
    report_slacks "Sizing pass $pass, $changes cells"
    if {$changes == 0} break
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

# CELLS CHANGED
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} { lappend changed $inst }
}
set removed 0
dict for {name state} $before {
    if {[is_logic [lindex $state 0]] && [$block findInst $name] eq "NULL"} { incr removed }
}
utl::info FLW 983 "Cells resized or moved by the fix: [llength $changed], removed: $removed."

# WIRES OF THE CHANGED CELLS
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
utl::info FLW 985 "Wires removed from [dict size $touched] nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_fix_congestion.rpt

# DETAILED ROUTE
# The router moves the wires of sound nets to make way for new ones, clock nets too. Their wires are held
# as fixed for the route, which it does not move, and get their own wire type back after it.
set clock_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_wires $net [$net getWireType]
    $net setWireType FIXED
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
foreach {net type} $clock_wires {
    $net setWireType $type
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    utl::error FLW 986 "The fix leaves unrouted nets."
}
if {[clock_network $block] ne $clocks_before} {
    utl::error FLW 984 "The fix changed the clock network."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_def $::env(RESULTS_DIR)/5_route.def
