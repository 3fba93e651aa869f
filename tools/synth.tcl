# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# RVT stays out but for the clock gate that the wrapper instantiates and the port driver that the SDC names.
# The x4 flop with Q has no scan twin, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Keep every register of the source under its own name, so that the layout pairs with the RTL register by
# register in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# HIERARCHY
# Logic is optimised across module borders and then grouped back into its modules, so that every cell of the
# flat netlist is named by its unit.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top hsce {*}$::env(SYNTH_SOURCES)
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
