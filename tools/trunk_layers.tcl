# ---------------------------------------------------------------------------
# trunk_layers.tcl : clock trunk kept on M6 and M7 (laypnr)
# ---------------------------------------------------------------------------

set trunk [get_nets {clk_core clk_core_trunk_*}]
if {[llength $trunk] < 2} {
    error "trunk_layers.tcl: the clock trunk nets are missing"
}
set_net_routing -layers M6-M7 $trunk
report_net_routing
