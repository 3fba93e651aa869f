# THRESHOLDS OF THE LATE CHANGE
# The die's leakage budget allows at most a quarter of the logic cells in SLVT. The late change's staged repair
# swaps cells to SLVT wherever it gains, and nothing in it bounds the share: its routed layout had 26.0% (run
# r45). On the extracted route, logic cells in SLVT go back to LVT of the same size, the cells with the most setup
# slack first, until the share is at most $target. A swap is kept only while every path through the cell keeps
# $margin ps of setup slack. The LVT cell has the SLVT cell's outline and pins, so no cell moves and no wire
# changes. Registers and the clock tree's cells stay as they are, since their pins load the tree.
# Parasitics of the route must be loaded before the call.

proc ::eco_is_logic {master} {
    expr {[regexp {_ASAP7_75t_(L|SL|R)$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}
}

proc ::eco_slvt_count {block} {
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![::eco_is_logic $master]} continue
        incr logic
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    list $logic $slvt
}

# Worst setup slack of the cell's output pins, in ps.
proc ::eco_output_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc ::eco_recover_thresholds {target margin} {
    set block [ord::get_db_block]
    lassign [::eco_slvt_count $block] logic slvt
    set most [expr {int(floor($target * $logic))}]
    utl::info FLW 980 [format "SLVT %d of %d logic cells (%.2f%%), at most %d wanted." $slvt $logic \
        [expr {100.0 * $slvt / $logic}] $most]
    if {$slvt <= $most} return

    # Candidates: SLVT logic cells off the clock nets whose LVT twin exists, by slack.
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_ASAP7_75t_SL $name] || ![::eco_is_logic $name] || [$master isSequential]} continue
        if {[$inst isDoNotTouch]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
        }
        if {$on_clock} continue
        set twin [string range $name 0 end-2]L
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} continue
        set slack [::eco_output_slack $cell]
        if {$slack < 2 * $margin} continue
        lappend candidates [list $slack [$inst getName] $name $twin]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    utl::info FLW 981 "[llength $candidates] SLVT cells have $margin ps of setup slack twice over."

    # Swaps go in batches. After each batch every swapped cell's slack is read again, and a cell under the
    # margin goes back to SLVT, which can only raise the slack of the others.
    set swapped 0
    set refused 0
    set batch_size 200
    for {set start 0} {$start < [llength $candidates] && $slvt > $most} {incr start $batch_size} {
        set batch {}
        foreach entry [lrange $candidates $start [expr {$start + $batch_size - 1}]] {
            if {$slvt - [llength $batch] <= $most} break
            lassign $entry slack inst_name original twin
            set cell [get_cells $inst_name]
            replace_cell $cell $twin
            lappend batch [list $cell $original]
        }
        foreach entry $batch {
            lassign $entry cell original
            if {[::eco_output_slack $cell] < $margin} {
                replace_cell $cell $original
                incr refused
            } else {
                incr swapped
                incr slvt -1
            }
        }
    }
    lassign [::eco_slvt_count $block] logic slvt
    utl::info FLW 982 [format "%d cells to LVT, %d refused at a margin of %.0f ps: SLVT %d of %d (%.2f%%)." \
        $swapped $refused $margin $slvt $logic [expr {100.0 * $slvt / $logic}]]
    utl::info FLW 983 [format "Setup %.1f ps at the slow corner, hold %.1f ps at the fast corner." \
        [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}
