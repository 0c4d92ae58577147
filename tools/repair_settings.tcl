# ---------------------------------------------------------------------------
# repair_settings.tcl : repair settings stored in the design (laypnr)
# ---------------------------------------------------------------------------

# Every port keeps a buffer of its own, which repair otherwise takes out
# where it does not pay. Area counts for little in this block, so repair may
# spend up to 20% of area for 1% of the period far from the target, where
# the default of 1.2 left one path 97 ps short.
set_opt_config -keep_port_buffers 1 -area_per_period 20
