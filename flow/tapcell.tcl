# ---------------------------------------------------------------------------
# tapcell.tcl : well taps and row ends around the SRAM columns
# ---------------------------------------------------------------------------

# Taps every 25 um keep every cell within 12.5 um of one, well inside the
# 30 um rule. Rows stop 2 um from each macro's long edges and 0.54 um from
# its short ones, which carry no signal pins.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 0.54
