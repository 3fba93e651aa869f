# SETUP REPAIR
# Setup is repaired as soon as the cells are placed, so that the placed design meets its period before the
# clock tree. Hold waits for the tree, whose skew decides it.
estimate_parasitics -placement
repair_timing_helper -setup
