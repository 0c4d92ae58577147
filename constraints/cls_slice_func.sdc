# ---------------------------------------------------------------------------
# cls_slice_func.sdc : functional mode constraints
# ---------------------------------------------------------------------------

# Times in ps, loads in fF.

# ===========================================================================
# Clocks
# ===========================================================================

set core_period   709
set fabric_period 2500

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fabric}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The tree clocks every SRAM some ps ahead of its flops, which pays part of
# its input hold and gives its read path that time. With ideal clocks the
# layout flow sets LAYOUT_SRAM_ADVANCE to that advance, so that placement
# sees the read paths as the tree will leave them. flow/cts_post.tcl takes
# the latency off again once the tree stands.
if {[info exists ::env(LAYOUT_SRAM_ADVANCE)]
    && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
                             -filter "lib_pin_name == clk"]
    set_clock_latency -$::env(LAYOUT_SRAM_ADVANCE) $sram_clock_pins
}

# ===========================================================================
# Mode
# ===========================================================================

# scan_en is low in functional operation, so every clock gate follows its
# own enable. The scan flops check their scan input whatever scan_en is, so
# scan_in is held low as well, as it is outside test.
#
# The layout flow sets LAYOUT_SCAN_FREE and leaves both free, so that repair
# also buffers the scan ports and mends hold on the shift paths from them.
# Their delays there are the shift mode's minimum, with a maximum that fits
# the core period, since shift setup has 5 ns.
if {![info exists ::env(LAYOUT_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_in*]
}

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
# clk_core interface
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Keys
set key_inputs [get_ports {key_valid* key_tuple* key_tag*}]
set_input_delay  {*}$core_edge -max 250 $key_inputs
set_input_delay  {*}$core_edge -min 0   $key_inputs
set_output_delay {*}$core_edge -max 355 [get_ports key_ready]
set_output_delay {*}$core_edge -min 0   [get_ports key_ready]

# Results
set result_outputs [get_ports res_*]
set_output_delay {*}$core_edge -max 355 $result_outputs
set_output_delay {*}$core_edge -min 0   $result_outputs

# Core reset
# rst_core_n is asynchronous and only feeds the reset synchronizer. Its
# input delay only gives the path a launch clock. The bound of one core
# period replaces the setup check, and the hold check is dropped.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ===========================================================================
# clk_fabric interface
# ===========================================================================

set fabric_edge [at_mean_arrival clk_fabric]

# AHB-Lite slave and interrupt
set ahb_inputs  [get_ports ahb_h* -filter "direction == input"]
set ahb_outputs [get_ports {ahb_h* upd_irq} -filter "direction == output"]
set_input_delay  {*}$fabric_edge -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1100 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# Fabric reset
# rst_fabric_n is treated as rst_core_n, with a bound of one fabric period.
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# ===========================================================================
# Scan ports in the layout flow
# ===========================================================================

# The last two chains shift on clk_fabric and the rest on clk_core. A fanout
# limit gives scan_en a buffered tree.
if {[info exists ::env(LAYOUT_SCAN_FREE)]} {
    set chain_count [llength [get_ports scan_in*]]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set edge [expr {$chain < $chain_count - 2 ? $core_edge : $fabric_edge}]
        set_input_delay  {*}$edge -max 100 [get_ports scan_in\[$chain\]]
        set_input_delay  {*}$edge -min 0   [get_ports scan_in\[$chain\]]
        set_output_delay {*}$edge -max 100 [get_ports scan_out\[$chain\]]
        set_output_delay {*}$edge -min 0   [get_ports scan_out\[$chain\]]
    }
    set_max_fanout 100 [current_design]
}

# ===========================================================================
# Command crossing
# ===========================================================================

# The two clocks are asynchronous. Each path between them is bounded by one
# core period, with the clock latency left out, so that the bits of a bus
# settle well inside the two cycles of the synchronizer that qualifies
# them. Their hold checks have no meaning and are dropped.

# Request and seen-down flags into the core synchronizers
set core_sync_first [get_cells u_update.u_cmd_core.u_sync_*.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_sync_first
set_false_path -hold -from [get_clocks clk_fabric] -to $core_sync_first

# Acknowledge, core_ready and busy flags into the fabric synchronizers
set fabric_sync_first [get_cells u_ahb.u_sync_*.stage1_q*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_sync_first
set_false_path -hold -from [get_clocks clk_core] -to $fabric_sync_first

# Operand bus into the core
# The operands stay unchanged from the request until the acknowledge, and
# the core copies them only after its synchronized request rises.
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
set_max_delay $core_period -ignore_clock_latency -from $operand_registers -to [get_clocks clk_core]
set_false_path -hold -from $operand_registers -to [get_clocks clk_core]

# Status and read-data bus into the fabric
# The core result stays unchanged from the acknowledge until the next
# command, and the slave copies it only after its synchronized acknowledge
# rises.
set result_registers [get_cells {
    u_update.code_q*
    u_update.detail_q*
    u_update.count_q*
    u_update.rdata_q*
}]
set_max_delay $core_period -ignore_clock_latency -from $result_registers -to [get_clocks clk_fabric]
set_false_path -hold -from $result_registers -to [get_clocks clk_fabric]
