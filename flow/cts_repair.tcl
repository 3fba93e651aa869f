# PORT BUDGETS
# The constraints count port delays from the mean clock arrival once the tree is built, so they are read again
# before timing is repaired.
set ::clock_tree_built 1
source $::env(HSCE_SDC)
set_propagated_clock [all_clocks]

# CLOCK TREE EVENING
# The tree builder leaves some SRAM clock pins up to 17 ps late against the registers that launch into them at
# the fast corner, where hold into the SRAMs is decided. The tree is evened out by skew before timing repair.
estimate_parasitics -placement
repair_clock_tree -no_timing

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# MACRO CLOCKS
# The tree builder takes the SRAM clock pins as sinks of the register tree and gives each a leaf buffer of its
# own. Their arrival is held to that of the registers that launch into them.
estimate_parasitics -placement
source $::env(HSCE_ROOT)/flow/macro_clocks.tcl

write_def $::env(RESULTS_DIR)/4_cts.def
