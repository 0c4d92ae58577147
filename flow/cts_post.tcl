# ---------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks, propagated constraints and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_table.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# The SRAM clock pins lose the advance that placement assumed, since the
# tree now gives them their own. The buffers below are tuned on it.
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
                         -filter "lib_pin_name == clk"]

# ===========================================================================
# SRAM clocks
# ===========================================================================

# The placeholders that cts.tcl put in front of each SRAM buffer go, and the
# buffer takes the tree net that fed them.
set buffers [list]
foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_* [$inst getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] == 0} {
    error "cts_post.tcl: no SRAM clock buffers, so cts.tcl has not run"
}
foreach buffer $buffers {
    set input [$buffer findITerm A]
    set net   [$input getNet]
    set heads [list]
    while {[string match sram_clock_lead_* [[[$net getFirstOutput] getInst] getName]]} {
        set head [[$net getFirstOutput] getInst]
        lappend heads $head $net
        set net [[$head findITerm A] getNet]
    }
    if {[llength $heads] == 0} {
        error "cts_post.tcl: [$buffer getName] has no placeholder in front"
    }
    unset_dont_touch [get_cells [$buffer getName]]
    foreach {head head_net} $heads {
        unset_dont_touch [get_cells [$head getName]]
        unset_dont_touch [get_nets [$head_net getName]]
    }
    $input disconnect
    foreach {head head_net} $heads {
        odb::dbInst_destroy $head
        odb::dbNet_destroy $head_net
    }
    $input connect $net
}
estimate_parasitics -placement

# Each buffer then takes the size and threshold voltage that bring its SRAM
# closest to 30 ps ahead of the mean of its launch flops at SS, as long as
# no launch or capture flop of the SRAM is more than 40 ps away from it.
# The advance pays part of the SRAM's input hold and gives its read path
# that time. The latest flops of an SRAM come up to 29 ps after the mean of
# its launch flops (the read-back register of pipeline 0 in release 1.0), so
# a full 30 ps advance put the window at 58 ps against the limit of 60.
# Routing adds about 10 ps to both, which the aim of 40 ps and the floor of
# 15 ps allow for.
set sram_advance 30.0
if {[info exists ::env(LAYOUT_SRAM_ADVANCE_AIM)] && $::env(LAYOUT_SRAM_ADVANCE_AIM) ne ""} {
    set sram_advance $::env(LAYOUT_SRAM_ADVANCE_AIM)
}
set sram_window_aim 40.0
set sram_advance_floor 15.0
set choices [lmap name {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L
                        BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R} {$db findMaster $name}]
foreach buffer $buffers {
    lassign [tune_sram_buffer $buffer $choices $sram_advance $sram_window_aim $sram_advance_floor] \
        master advance window sram
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "sram_clock: %-22s %-22s advance %5.1f ps  window %5.1f ps  %s" \
        [$buffer getName] $master $advance $window $sram]
}

# ===========================================================================
# Scan enable tree
# ===========================================================================

# Repair leaves scan_en unbuffered where case analysis holds it, so cells
# hung on the port net after placement (the scan_out gates) would see the
# whole die's wire. Each moves to the nearest net of the existing tree that
# carries scan_en at its own polarity.
proc iterm_place {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set scan_port_net [[$block findBTerm scan_en] getNet]
set tree    [list]
set pending [list [list $scan_port_net 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set polarity [expr {$kind eq "INV" ? !$inverted : $inverted}]
        lappend pending [list $output $polarity]
        if {!$polarity} {
            lappend tree [list $output [iterm_place [$inst findITerm Y]]]
        }
    }
}
set moved 0
foreach iterm [$scan_port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [iterm_place $iterm] x y
    set best ""
    foreach entry $tree {
        lassign $entry net place
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best ne ""} {
        $iterm disconnect
        $iterm connect [lindex $best 0]
        incr moved
    }
}
puts "cts_post.tcl: $moved loads of scan_en moved from the port net onto its tree"

# ===========================================================================
# Constraints with the tree in place
# ===========================================================================

# Port delays count from the mean arrival at the registers, which is known
# only now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sram_clocks {WC BC} $::env(REPORTS_DIR)/4_sram_clocks_pre_repair.rpt

# ===========================================================================
# Repair
# ===========================================================================

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement

set worst [report_sram_clocks {WC BC} $::env(REPORTS_DIR)/4_sram_clocks.rpt]
puts [format "cts_post.tcl: SRAM clocks within %.1f ps of their flops" $worst]
