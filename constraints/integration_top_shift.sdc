# ---------------------------------------------------------------------------
# integration_top_shift.sdc : small top of the integration check in shift
# ---------------------------------------------------------------------------

# Times in ps, loads in fF.

# ===========================================================================
# Clocks
# ===========================================================================

set shift_period 5000

# The slice's clock pins and the stand-ins' clocks are delivered as in the
# functional top, with the slice's mean register latency in shift on the
# stand-ins' side. Both clocks run at the shift period and are not
# asynchronous in shift, as in the slice's shift constraints, so scan_en,
# launched on clk_core, is also timed into the slice's clk_fabric flops.
create_clock -name clk_core       -period $shift_period [get_ports clk_core]
create_clock -name clk_core_top   -period $shift_period [get_ports {clk_core_parser clk_core_queue clk_core_scan}]
create_clock -name clk_fabric     -period $shift_period [get_ports clk_fabric]
create_clock -name clk_fabric_top -period $shift_period [get_ports clk_fabric_ahb]

set_propagated_clock [all_clocks]
foreach {clock register_latency} [list clk_core_top $::core_register_latency clk_fabric_top $::fabric_register_latency] {
    set_clock_latency -source -early [expr {0.95 * $register_latency}] [get_clocks $clock]
    set_clock_latency -source -late  [expr {1.05 * $register_latency}] [get_clocks $clock]
}

set_clock_uncertainty -setup 75 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Outside loads
# ===========================================================================

set_load 5 [get_nets {key_ready res_* ahb_hrdata* ahb_hreadyout ahb_hresp upd_irq scan_out*}]

# ===========================================================================
# Budgets
# ===========================================================================

# The scan stand-ins meet the slice's pins at the shift budgets by their
# annotated delays (stand_ins.sdf). The functional stand-ins keep their
# functional delays and are not judged in shift.
