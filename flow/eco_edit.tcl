source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_base.odb eco_0_base.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Master and place of every cell of the base, to tell the change's cells from the frozen ones.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set ::eco_base [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_base [$inst getName] [cell_state $inst]
}

proc changed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_base $name] || [dict get $::eco_base $name] ne [cell_state $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Legalizes the cells of the change alone. Every other cell is locked where the base put it. The base keeps
# room at the spine's east end for them, and free sites kept beside them only pushed them away from their paths
# (run r34).
proc place_changed {block} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_base $name]} continue
        if {[dict get $::eco_base $name] ne [cell_state $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# FILL
# The fill goes, so that the new cells find free sites, and comes back once they are routed.
source $::env(HSCE_ROOT)/flow/dont_use.tcl
remove_fillers
global_route -start_incremental

# NEW NETLIST
source $::env(ECO_NETLIST_HOOK)
write_db $::env(RESULTS_DIR)/eco_1_netlist.odb

# PORT BUFFERS
# The base has a buffer between every port and the logic, as the block's electrical rules ask. The change's
# timing repair removed one of them (run r45: the hold buffer on ring_in_data[4], after which the port met the
# rewritten ring node's gates directly), so the cells on the ports' nets are kept out of every repair until the
# detailed wires are removed.
set ::eco_kept_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::eco_kept_cells $inst
        }
    }
}
utl::info FLW 964 "[llength $::eco_kept_cells] cells on the ports' nets are kept out of the repairs."

# NEW REGISTERS
source $::env(HSCE_ROOT)/flow/eco_registers.tcl
write_db $::env(RESULTS_DIR)/eco_2_registers.odb

# CLOCK TREE
# The change must leave the base's clock tree as it is. Its buffers, inverters and gates, the cells that drive a
# clock net, are kept out of the repairs like the port cells, so that none is resized and then legalized
# elsewhere: in run r46 a leaf buffer of engine 4 came out of the repair 0.162 um from its place.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
            lappend ::eco_kept_cells $inst
            break
        }
    }
}
utl::info FLW 965 "[llength $::eco_kept_cells] cells on the ports' nets and the clock tree are kept out of the repairs."

# LEGALIZATION
# The new gates come from synthesis without buffers, so their slew, load and fanout are repaired first.
place_changed $block
estimate_parasitics -placement
repair_design_helper
place_changed $block
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_db $::env(RESULTS_DIR)/eco_3_place.odb

# STAGED REPAIR
# The new logic of the link loop starts about 1 ns long, so far out of reach that one repair at the clock's
# period stops early. The clock is tightened step by step instead, on placement estimates, with the last steps
# at the highest effort, and only the cells that the change added, moved or resized are legalized between
# steps (run r21 compares the variants). The block's constraints then come back.
global_route -start_incremental
source $::env(ECO_REPAIR_HOOK)
::eco_repair_start
foreach period {1150 1050 1000 970 945 925 909} {
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_clock_uncertainty -setup 27 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    if {$period <= 925} { ::eco_repair_last_steps }
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -repair_tns 100
    place_changed $block
    utl::info FLW 970 "Repair at a period of $period ps done."
    report_worst_slack -max
}
::eco_repair_end
read_sdc $::env(RESULTS_DIR)/eco_0_base.sdc
set_propagated_clock [all_clocks]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# TIMING REPAIR
# Timing is judged on the global routes, which came within a few picoseconds of the extracted base. Each
# round routes the cells that it changed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_timing_helper
    place_changed $block
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}
set moved {}
foreach inst $::eco_kept_cells {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $::eco_base $name] && [dict get $::eco_base $name] ne [cell_state $inst]} { lappend moved $name }
}
if {[llength $moved]} {
    utl::warn FLW 966 "[llength $moved] kept cells changed all the same: [lrange $moved 0 9]"
}
write_db $::env(RESULTS_DIR)/eco_4_repair.odb

# DETAILED WIRES
# Every net that reaches a new, moved or resized cell loses its wires, to be routed again along its guide.
set touched [dict create]
foreach inst [changed_cells $block] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# The registers' nets are kept by name, since timing repair may have replaced some of them.
foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 962 "Wires removed from [dict size $touched] nets of the change."
write_guides $::env(RESULTS_DIR)/eco_route.guide
write_db $::env(RESULTS_DIR)/eco_5_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_5_grt.sdc
