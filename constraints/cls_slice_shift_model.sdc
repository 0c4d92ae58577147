# ---------------------------------------------------------------------------
# cls_slice_shift_model.sdc : shift timing model, after the shift constraints
# ---------------------------------------------------------------------------

# Times in ps. The views append this file to the shift constraints, less
# their port driver and the case analysis on scan_en.

# ===========================================================================
# Scan enable
# ===========================================================================

# scan_en is free in the model and is launched on one of the clocks, so
# the crossing bounds would take its paths into the other domain's
# synchronizers for a crossing. It is a test control, not a crossing, and
# keeps the shift period there.
set_max_delay $shift_period -from [get_ports scan_en] -to $core_sync_first
set_max_delay $shift_period -from [get_ports scan_en] -to $fabric_sync_first
