# ---------------------------------------------------------------------------
# cls_slice_shift.sdc : scan shift mode constraints
# ---------------------------------------------------------------------------

# Times in ps, loads in fF.

# ===========================================================================
# Clocks
# ===========================================================================

set shift_period 5000

create_clock -name clk_core   -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]

set_clock_uncertainty -setup 75 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fabric}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ===========================================================================
# Mode
# ===========================================================================

# scan_en is high for the whole shift. It opens every clock gate and
# selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# ===========================================================================
# Port drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ===========================================================================
# Scan chains by domain
# ===========================================================================

# The last two chains are stitched on clk_fabric and the rest on clk_core.
set chain_count  [llength [get_ports scan_in*]]
set core_chains  [expr {$chain_count - 2}]
set core_scan    {}
set fabric_scan  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $core_chains} {
        lappend core_scan   scan_in\[$chain\] scan_out\[$chain\]
    } else {
        lappend fabric_scan scan_in\[$chain\] scan_out\[$chain\]
    }
}

# ===========================================================================
# clk_core ports
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set core_inputs  [get_ports [concat {key_valid* key_tuple* key_tag*} $core_scan] -filter "direction == input"]
set core_outputs [get_ports [concat {key_ready res_*} $core_scan] -filter "direction == output"]
set_input_delay  {*}$core_edge -max 1000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 1000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# Core reset
# rst_core_n stays asynchronous in shift. Its path to the reset
# synchronizer is still checked at the flop's data pin, so it keeps the
# functional bound of one core period and drops the hold check. The input
# delay only gives the path a launch clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ===========================================================================
# clk_fabric ports
# ===========================================================================

set fabric_edge [at_mean_arrival clk_fabric]

set fabric_inputs  [get_ports [concat ahb_h* $fabric_scan] -filter "direction == input"]
set fabric_outputs [get_ports [concat {ahb_h* upd_irq} $fabric_scan] -filter "direction == output"]
set_input_delay  {*}$fabric_edge -max 1000 $fabric_inputs
set_input_delay  {*}$fabric_edge -min 0    $fabric_inputs
set_output_delay {*}$fabric_edge -max 1000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0    $fabric_outputs

# Fabric reset
# rst_fabric_n keeps its functional bound of one fabric period.
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# ===========================================================================
# Command crossing
# ===========================================================================

# The scan flops keep their data checks in shift, so the crossings between
# the two clocks are still timed. They keep the functional bound of one
# core period with the clock latency left out, and no hold check, because
# the two clocks keep no phase relation in shift either.
set crossing_bound 709

# Request and seen-down flags into the core synchronizers
set core_sync_first [get_cells u_update.u_cmd_core.u_sync_*.stage1_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_sync_first
set_false_path -hold -from [get_clocks clk_fabric] -to $core_sync_first

# Acknowledge, core_ready and busy flags into the fabric synchronizers
set fabric_sync_first [get_cells u_ahb.u_sync_*.stage1_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_sync_first
set_false_path -hold -from [get_clocks clk_core] -to $fabric_sync_first

# Operand bus into the core
# The core copies the operands only after its synchronized request rises.
set operand_registers [get_cells {
    u_ahb.cmd_opcode_q*
    u_ahb.cmd_target_q*
    u_ahb.addr_index_q*
    u_ahb.addr_slot_q*
    u_ahb.action_q*
    u_ahb.node_q*
    u_ahb.rule_q*
    u_ahb.bubble_limit_taken_q*
    u_ahb.pacing_taken_q*
}]
set_max_delay $crossing_bound -ignore_clock_latency -from $operand_registers -to [get_clocks clk_core]
set_false_path -hold -from $operand_registers -to [get_clocks clk_core]

# Status and read-data bus into the fabric
# The slave copies the result only after its synchronized acknowledge rises.
set result_registers [get_cells {
    u_update.code_q*
    u_update.detail_q*
    u_update.count_q*
    u_update.rdata_q*
}]
set_max_delay $crossing_bound -ignore_clock_latency -from $result_registers -to [get_clocks clk_fabric]
set_false_path -hold -from $result_registers -to [get_clocks clk_fabric]
