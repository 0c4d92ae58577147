# ---------------------------------------------------------------------------
# tapcell.tcl : well taps and row ends around the SRAM columns
# ---------------------------------------------------------------------------

# Taps every 25 um keep every cell within 12.5 um of one, well inside the
# 30 um rule. Rows stop 2 um from each macro's long edges and 0.54 um from
# its short ones, which carry no signal pins.
cut_rows -halo_width_x 2 -halo_width_y 0.54

# The tap step cuts the rows again by its own halo. Its vertical halo is 0,
# so that the two rows between the lower and middle SRAMs of the south leg
# stay whole across the leg and get taps, rails and their M1 to M2 vias
# like any other row. With 0.54 um here, as in the first cut, the tap step
# dropped them over every column (doc/floorplan.rst, section 5).
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 0
