# ---------------------------------------------------------------------------
# place_repair.tcl : setup repair after detailed placement
# ---------------------------------------------------------------------------

# Setup is repaired once here, with ideal clocks, so that the placed design
# shows what the netlist can reach before the clock tree. Hold waits for
# the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
