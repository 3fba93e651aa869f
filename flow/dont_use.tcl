# The floorplan step repairs timing before the flow bars any cell, so the barred cells are set first.
set_dont_use $::env(DONT_USE_CELLS)
