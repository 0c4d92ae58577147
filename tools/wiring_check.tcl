# ---------------------------------------------------------------------------
# wiring_check.tcl : opens and dead ends of routed wires (laypnr)
# ---------------------------------------------------------------------------

# check_wiring is the layout tool's own command. It returns the number of
# faults and lists the first of them.
set wiring_faults [check_wiring]
