# ---------------------------------------------------------------------------
# place_repair.tcl : setup repair after detailed placement
# ---------------------------------------------------------------------------

# Setup is repaired once here, with ideal clocks, so that the placed design
# shows what the netlist can reach before the clock tree. Hold waits for
# the tree.
# The flow sets the barred cells only in the placers' own steps. Without
# them here, repair put weak HB1xp67 delay cells on long nets.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
