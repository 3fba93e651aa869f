# LIBRARIES
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}

# LAYOUT
read_def $::env(EQUIV_LAYOUT)
set block [ord::get_db_block]

# SCAN OUTPUTS
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# NETLIST
# Taps, fillers and decaps have supply pins alone and no place in the comparison.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] {
            expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
        }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
