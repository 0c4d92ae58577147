# ---------------------------------------------------------------------------
# route_global_post.tcl : repair on global routes, then a fresh route
# ---------------------------------------------------------------------------

# The flow's own repair at this stage is switched off (SKIP_INCREMENTAL_REPAIR),
# because its incremental reroute took the repaired nets around the crowded
# SRAM columns. Here the repair works on the estimate of the global routes,
# and the whole design is routed again after it.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "route_global_post.tcl: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -corner WC -max] [total_negative_slack -corner WC -max] [worst_slack -corner BC -min]]

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
puts [format "route_global_post.tcl: after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -corner WC -max] [total_negative_slack -corner WC -max] [worst_slack -corner BC -min]]

# The router reads the guides of this route, not those written before it.
write_guides $::env(RESULTS_DIR)/route.guide
