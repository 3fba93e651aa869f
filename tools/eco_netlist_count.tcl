set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# BASE
# A synthesized netlist, linked without a floorplan. ECO_TOP lets a module be counted alone.
set top hsce
if {[info exists ::env(ECO_TOP)]} {
    set top $::env(ECO_TOP)
}
read_verilog $::env(ECO_BASE_NETLIST)
link_design $top
set block [ord::get_db_block]
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [$inst getId] [[$inst getMaster] getName]]
}

# UPDATE
# The same netlist update as in the late change's layout stage. A base cell that the update replaces by a new
# cell of the same name counts as replaced, whether or not its master changes.
set changed_nets [update_netlist $::env(ECO_TARGET)]

# CELL LIST
# One line a cell: what happened, the unit, the cell's name and its master (old and new where replaced). A
# cell that the update names without a path takes the unit of the nets and cells that it connects, the choice
# before the linker.
proc unit_of {name} {
    if {[string match {*.u_choose.*} $name]} { return choose }
    if {[string match {*.u_linker.*} $name]} { return linker }
    return elsewhere
}

proc unit_of_inst {inst} {
    set unit [unit_of [$inst getName]]
    if {$unit ne "elsewhere" || [string first . [$inst getName]] >= 0} { return $unit }
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend units [unit_of [$net getName]]
        foreach other [$net getITerms] {
            lappend units [unit_of [[$other getInst] getName]]
        }
    }
    foreach unit {choose linker} {
        if {$unit in $units} { return $unit }
    }
    return elsewhere
}

set list [open $::env(ECO_CELL_LIST) w]
set counts [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $base $name]} {
        set unit [unit_of_inst $inst]
        puts $list "added $unit $name $master"
        dict incr counts "added $unit"
        if {[[$inst getMaster] isSequential]} { dict incr counts "added $unit flops" }
    } else {
        lassign [dict get $base $name] id base_master
        dict set kept $name 1
        if {$id != [$inst getId] || $base_master ne $master} {
            puts $list "replaced [unit_of $name] $name $base_master $master"
            dict incr counts "replaced [unit_of $name]"
        }
    }
}
dict for {name cell} $base {
    if {![dict exists $kept $name]} {
        puts $list "removed [unit_of $name] $name [lindex $cell 1]"
        dict incr counts "removed [unit_of $name]"
    }
}
close $list

# SUMMARY
foreach action {added removed replaced} {
    set line "$action"
    foreach unit {choose linker elsewhere} {
        set count 0
        if {[dict exists $counts "$action $unit"]} { set count [dict get $counts "$action $unit"] }
        append line " $unit $count"
        if {$action eq "added"} {
            set flops 0
            if {[dict exists $counts "added $unit flops"]} { set flops [dict get $counts "added $unit flops"] }
            append line " ($flops flops)"
        }
    }
    puts $line
}
utl::info FLW 963 "Base of [dict size $base] cells took on [file tail $::env(ECO_TARGET)]: $changed_nets nets have other pins."
