set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Nets below the given clock net that drive registers in the clock's own polarity, through the tree's buffers
# and inverters.
proc register_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_inverter $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
                    }
                }
            } else {
                set register 1
            }
        }
        if {$register && !$inverted} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getAvgXY] }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getFirstPinLocation]
    }
    return ""
}

# MACRO CLOCK PINS
# Each macro clock pin takes a buffer of its own, driven from the net that feeds the register leaf nearest to
# it, so that the SRAM is clocked at the depth of the registers around it. A clock pin is as heavy as fifty
# flops, and four of them on one leaf broke the clock slew limit at the typical corner.
set macro_clock_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set joined 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name source_inst source_pin
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$source_inst eq ""} {
        set root [[$block findBTerm $source_pin] getNet]
    } else {
        set root [[[$block findInst $source_inst] findITerm $source_pin] getNet]
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves $root] {
        lassign [driver_location $leaf] valid leaf_x leaf_y
        if {$valid ne "1"} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "No register leaf under [$root getName] for $inst_name/$pin_name."
    }

    set feed $best
    foreach driver [$best getITerms] {
        if {![$driver isOutputSignal]} continue
        set leaf_buffer [$driver getInst]
        if {[is_buffer $leaf_buffer]} {
            foreach input [$leaf_buffer getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
            }
        }
    }
    set buffer [odb::dbInst_create $block $macro_clock_buffer "clkbuf_macro_$joined"]
    set net [odb::dbNet_create $block "clknet_macro_$joined"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr joined
}
utl::info FLW 942 "Macro clock pins given their own buffers below register leaves: $joined."
global_connect

# PORT BUDGETS
# The constraints count port delays from the mean clock arrival once the tree is built, so they are read again
# before timing is repaired.
set ::clock_tree_built 1
source $::env(HSCE_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
