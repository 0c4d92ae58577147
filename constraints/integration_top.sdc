# ---------------------------------------------------------------------------
# integration_top.sdc : small top of the integration check
# ---------------------------------------------------------------------------

# Times in ps, loads in fF.

# ===========================================================================
# Clocks
# ===========================================================================

set core_period   709
set fabric_period 2500

# The chip's spine reaches the slice's clock pins (clk_core, clk_fabric)
# and, through the top's own tree, the stand-in registers (the other clock
# ports). That tree is balanced to the slice's registers, not to its pins,
# so the stand-ins see each edge later than the slice's pin by the slice's
# mean register latency at the corner, with the 5% OCV derate on either
# side, as the slice's own budget reference has it. The timing script takes
# that latency from the views and sets it before this file is read. Each
# side is a clock of its own with the same period and edges, so the paths
# between them are timed as synchronous.
create_clock -name clk_core       -period $core_period   [get_ports clk_core]
create_clock -name clk_core_top   -period $core_period   [get_ports {clk_core_parser clk_core_queue clk_core_scan}]
create_clock -name clk_fabric     -period $fabric_period [get_ports clk_fabric]
create_clock -name clk_fabric_top -period $fabric_period [get_ports clk_fabric_ahb]

set_propagated_clock [all_clocks]
foreach {clock register_latency} [list clk_core_top $::core_register_latency clk_fabric_top $::fabric_register_latency] {
    set_clock_latency -source -early [expr {0.95 * $register_latency}] [get_clocks $clock]
    set_clock_latency -source -late  [expr {1.05 * $register_latency}] [get_clocks $clock]
}

set_clock_uncertainty -setup 21 [get_clocks {clk_core clk_core_top}]
set_clock_uncertainty -setup 75 [get_clocks {clk_fabric clk_fabric_top}]
set_clock_uncertainty -hold  8  [all_clocks]

# The two domains are asynchronous, and no path of the top crosses them.
set_clock_groups -asynchronous -group {clk_core clk_core_top} -group {clk_fabric clk_fabric_top}

# ===========================================================================
# Mode
# ===========================================================================

# The top holds scan_en and every scan input low in functional operation.
set_case_analysis 0 [get_pins {u_slice/scan_en u_slice/scan_in*}]

# ===========================================================================
# Outside loads
# ===========================================================================

# The slice's model carries the 5% derates of its own paths, and the
# stand-ins' delays are the budgets themselves, so no derate is set here.
set_load 5 [get_nets {key_ready res_* ahb_hrdata* ahb_hreadyout ahb_hresp upd_irq scan_out*}]

# ===========================================================================
# Budgets
# ===========================================================================

# The stand-ins meet the slice's pins exactly at the port budgets by their
# annotated delays (stand_ins.sdf, written with the small top), which the
# timing script reads after this file.
