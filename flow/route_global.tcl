# ---------------------------------------------------------------------------
# route_global.tcl : routing layers and capacity before global routing
# ---------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back for detailed routing, on M2 only for pin access. The
# platform's 0.25 on every layer overflowed M6, the one horizontal layer
# over the SRAM columns, and the router then took long detours around them.
set_global_routing_layer_adjustment M2    0.10
set_global_routing_layer_adjustment M3-M7 0.0

# The clock trunk keeps to M6 and M7. That step names the router's own
# command, so it stands with the tool's scripts.
if {![info exists ::env(CLOCK_TRUNK_LAYERS_TCL)]} {
    error "route_global.tcl: CLOCK_TRUNK_LAYERS_TCL is not set"
}
source $::env(CLOCK_TRUNK_LAYERS_TCL)
