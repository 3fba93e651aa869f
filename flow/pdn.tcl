# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then straps that widen layer by layer up to M9. M8 and M9 carry nothing but this mesh. The
# top straps are the block's supply pins, and the die feeds them from its bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0

# The die's bumps stand on a 40 um grid from the block's south-west corner. M8 and M9 run on a quarter of that,
# each VDD and VSS pair centred on a grid line, so that every bump sits over a crossing of its own net.
set core [[ord::get_db_block] getCoreArea]
set top_offset_x [expr {8.7 - [ord::dbu_to_microns [$core xMin]]}]
set top_offset_y [expr {8.7 - [ord::dbu_to_microns [$core yMin]]}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset $top_offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset $top_offset_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the deck's cut spacing above M6, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins run east-west on M4. M5 straps over each macro take them up to the core grid's M6.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
