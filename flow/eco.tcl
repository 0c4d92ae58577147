# ---------------------------------------------------------------------------
# eco.tcl : repair and incremental routing of the routed layout
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_global.tcl]
source [file join [file dirname [info script]] clock_table.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

set block [ord::get_db_block]

# ===========================================================================
# Extracted timing
# ===========================================================================

# One extraction, read for each corner, as sign-off reads it. Extraction
# refuses a layout with shorts, and the round then works on the estimate of
# the global routes, which it says.
proc read_parasitics {spef} {
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        puts "5_4_eco: extraction refused ($message), global route estimate used"
        estimate_parasitics -global_routing
        return
    }
    write_spef $spef
    foreach corner {WC BC} {
        read_spef -corner $corner $spef
    }
}

proc report_slack {label} {
    puts [format "5_4_eco: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [worst_slack -corner WC -max] [total_negative_slack -corner WC -max] [worst_slack -corner BC -min]]
}

read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef

# Port budgets count from the register nearest the mean clock arrival, which
# the clock tree stage chose on estimated wires. On the routed layout of run
# margin-7 that register was clocked 11.3 ps before sign-off's, so the key
# inputs read that much better here than at sign-off. Where the level asks
# for it, the constraints are read again on the extracted layout, and the
# stage writes them out with its result.
if {[info exists ::env(LAYOUT_ECO_READ_SDC)] && $::env(LAYOUT_ECO_READ_SDC) eq "1"} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {WC BC} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
}
report_slack before

# ===========================================================================
# SRAM clocks
# ===========================================================================

# Routing moves the SRAM advances by some ps. Each SRAM buffer first keeps
# its size and takes the threshold voltage that gives the SRAM's own read
# and write paths the best setup slack, with its window within 48 ps and an
# advance of at least 20 ps for the SRAM's input hold (flow/cts_post.tcl).
# A change of flavour needs no new wire, since the flavours share their
# layout. Where no flavour keeps the window or 10 ps of slack, every size is
# offered too. On final-22c a write path into pipeline 1's bucket SRAM 0
# missed by 21.9 ps after the buffer had been set by advance alone. On final-19 the register
# tree of pipeline 1's bucket grew by 25 ps in routing, and no flavour of
# its SRAMs' buffers could follow it (window 70.1 ps). A resized buffer is
# legalized and its two nets are routed again in the rounds below. This
# comes first, so that repair sees the SRAM clocks as they stay.
set ::eco_masters [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}
set sram_window_aim 48.0
if {[info exists ::env(LAYOUT_SRAM_WINDOW_AIM)] && $::env(LAYOUT_SRAM_WINDOW_AIM) ne ""} {
    set sram_window_aim $::env(LAYOUT_SRAM_WINDOW_AIM)
}
set sram_advance_ceiling {}
if {[info exists ::env(LAYOUT_SRAM_ADVANCE_MAX)]} {
    set sram_advance_ceiling $::env(LAYOUT_SRAM_ADVANCE_MAX)
}
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set resized_nets [list]
foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
        continue
    }
    set original [[$buffer getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $original {} size
    set flavours [lmap vt {L R SL} {[ord::get_db] findMaster ${size}_ASAP7_75t_$vt}]
    unset_dont_touch [get_cells [$buffer getName]]
    lassign [tune_sram_buffer $buffer $flavours 30.0 $sram_window_aim 20.0 slack $sram_advance_ceiling] \
        master advance window sram slack
    if {$window > $sram_window_aim || $slack < 10.0
        || ($sram_advance_ceiling ne "" && $advance > $sram_advance_ceiling)} {
        set choices [list]
        foreach name $sizes {
            foreach vt {L R SL} {
                lappend choices [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
            }
        }
        lassign [tune_sram_buffer $buffer $choices 30.0 $sram_window_aim 20.0 slack $sram_advance_ceiling] \
            master advance window sram slack
    }
    set_dont_touch [get_cells [$buffer getName]]
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_size
    if {$new_size ne $size} {
        lappend resized_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
    }
    puts [format "sram_clock: %-22s %-22s advance %5.1f ps  window %5.1f ps  slack %6.1f ps  %s" \
        [$buffer getName] $master $advance $window $slack $sram]
}
puts "5_4_eco: [expr {[llength $resized_nets] / 2}] SRAM clock buffers resized"

# ===========================================================================
# Router violations
# ===========================================================================

# Violations in a router report, and the signal nets that they name.
# Markers against the notch name a port and an obstruction, and no wire
# mends them, so they are left out.
proc violation_nets {report} {
    if {![file exists $report]} {
        error "5_4_eco: no router report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set nets [dict create]
    set count 0
    foreach {match sources} [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)} $text] {
        if {[string match *obstruction* $sources]} {
            continue
        }
        incr count
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    return [list $count [dict keys $nets]]
}

# The detailed route of run power-1b left 308 wiring faults (opens and dead
# ends) on 40 nets that its own report did not show. Nets with a wiring
# fault count as router violations and are routed again.
proc open_nets {} {
    source $::env(WIRING_CHECK_TCL)
    return [list $wiring_faults $wiring_nets]
}

# Nets over their slew limit after a round lose their wires too, so that
# the next round routes them from new guides. In run power-1m a net of
# 41 um between two repair buffers detoured to 55 um away and kept a slew
# of 454 ps through five rounds of repair.
proc slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach {match pin_name} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}

lassign [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt] markers violating
lassign [open_nets] opens open_list
set markers [expr {$markers + $opens}]
set violating [lsort -unique [concat $violating $open_list]]
puts "5_4_eco: $markers router violations before, apart from the notch's, [llength $violating] signal nets in them"

# Slew limits count as timing here, and bare ports as a repair.
set slews [sta::max_slew_violation_count]
set bare  [llength [bare_ports]]
puts "5_4_eco: $slews pins over their slew limit, $bare ports without a buffer"

# The layout tool's extraction read up to 10 ps more setup slack than
# sign-off's on endpoints near zero (run rc-1), so setup counts as clean
# from 10 ps on, and repair aims there. The level may aim higher
# (flow/levels/).
set setup_margin 10
if {[info exists ::env(LAYOUT_ECO_SETUP_MARGIN)] && $::env(LAYOUT_ECO_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(LAYOUT_ECO_SETUP_MARGIN)
}

# The level may ask for hold slack in hand at FF as well (flow/levels/).
set hold_margin 0
if {[info exists ::env(LAYOUT_ECO_HOLD_MARGIN)] && $::env(LAYOUT_ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
}
set timing_clean [expr {[worst_slack -corner WC -max] >= $setup_margin && [worst_slack -corner BC -min] >= $hold_margin && $slews == 0}]
set keep_wires [expr {$timing_clean && $markers == 0 && $bare == 0 && [llength $resized_nets] == 0}]
if {$keep_wires} {
    puts "5_4_eco: no violation, the routed layout keeps its wires"
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    report_slack after
    write_db $::env(RESULTS_DIR)/5_route.odb
    write_def $::env(RESULTS_DIR)/5_route.def
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}

# ===========================================================================
# Rounds of repair and routing
# ===========================================================================

# A round repairs on the extracted layout, legalizes the new and resized
# cells and routes what changed. Up to four more rounds follow while timing
# or slew misses are left, because the new buffers' own wires are only
# estimated while they are placed.
proc eco_round {timing_clean bare violating resized_nets} {
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental

    set repaired [expr {!$timing_clean || $bare > 0}]
    if {$repaired} {

        # Port nets whose pins move lose their wires and are routed again.
        foreach bterm [bare_ports] {
            set net [$bterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "5_4_eco: [buffer_bare_ports BUFx4_ASAP7_75t_R] ports given a buffer"

        repair_design_helper
        repair_timing_helper -setup
        repair_timing_helper -hold
    }

    # Cells that were there before the stage and kept their size are locked
    # while the new and resized ones are legalized, so the routes around
    # them hold.
    if {$repaired || [llength $resized_nets] > 0} {
        set locked [list]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
                && [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $::eco_masters $name] {}]
                   eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
    }

    # The nets of the router's violations lose their wires, so that they are
    # routed again from new guides rather than mended in place. On final-1,
    # with 122 markers in crowded channels, further rounds of this drifted
    # away (143, 122, 410 and 1,022 violations). On the later layouts the
    # router's passes after repair swung between 4 and 60 markers, so each
    # routing stops after 16 passes, and up to two more follow while a few
    # markers are left.
    set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    set ripped 0
    foreach name [concat $violating $resized_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
    lassign [violation_nets $report] markers violating
    lassign [open_nets] opens open_list
    set markers [expr {$markers + $opens}]
    set violating [lsort -unique [concat $violating $open_list]]
    puts "5_4_eco: wires of $ripped nets removed, $markers router violations left apart from the notch's, $opens wiring faults among them"

    for {set pass 2} {$pass <= 3 && $markers > 0 && $markers <= 50} {incr pass} {
        global_route -start_incremental
        set ripped 0
        foreach name $violating {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr ripped
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
        lassign [violation_nets $report] markers violating
        lassign [open_nets] opens open_list
        set markers [expr {$markers + $opens}]
        set violating [lsort -unique [concat $violating $open_list]]
        puts "5_4_eco: routing $pass, wires of $ripped nets removed, $markers router violations left apart from the notch's, $opens wiring faults among them"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef

    # The next round locks what this one placed and routed.
    set ::eco_masters [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    return $markers
}

# Repair here keeps 15% of the slew and load limits in hand, since the
# wires of its new buffers are only estimated until they are routed. Their
# routing moved the worst slack by up to 50 ps either way from one round to
# the next. A setup margin of 20 ps did not stop that (run final-10), so
# the rounds are ranked instead.
set ::env(SLEW_MARGIN)         15
set ::env(CAP_MARGIN)          15
set ::env(SETUP_SLACK_MARGIN)  $setup_margin

# Each round that routes clean and beats the best so far is written out,
# and the best one is the stage's result. Its worst setup slack, less 1 ps
# for each pin over its slew limit, ranks it.
# Up to five rounds: on the gated RTL of release 1.3 the third round still
# gained 40 ps (run power-1j). A layout that keeps its wires takes none.
set ::eco_rounds [expr {$keep_wires ? 0 : 5}]
set best_score ""
set result $::env(RESULTS_DIR)/5_route
for {set round 1} {$round <= $::eco_rounds} {incr round} {
    set markers [eco_round $timing_clean $bare $violating $resized_nets]
    set resized_nets [list]
    set slews [sta::max_slew_violation_count]
    set bare  [llength [bare_ports]]
    set timing_clean [expr {[worst_slack -corner WC -max] >= $setup_margin && [worst_slack -corner BC -min] >= $hold_margin && $slews == 0}]
    report_slack "round $round"
    puts "5_4_eco: round $round, $slews pins over their slew limit, $bare ports without a buffer"

    set score [expr {min([worst_slack -corner WC -max], [worst_slack -corner BC -min]) - $slews}]
    if {$markers == 0 && ($best_score eq "" || $score > $best_score)} {
        set best_score $score
        set best_round $round
        set best_line [format "5_4_eco: after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
            [worst_slack -corner WC -max] [total_negative_slack -corner WC -max] [worst_slack -corner BC -min]]
        write_db  $result.odb
        write_def $result.def
        write_sdc -no_timestamp $result.sdc
        file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_4_eco_best_drc.rpt
    }
    set last_round $round
    if {($timing_clean && $bare == 0) || $markers > 0} {
        break
    }
    set violating [slew_nets]
}

# The rounds move the register tree's arrivals by some ps after the SRAM
# buffers were set, and in run margin-8 pipeline 1's bucket SRAM 7 came to
# 50.1 ps with the slowest flavour of its size. Where the level puts the
# window first, an SRAM whose window is now over 46 ps takes its buffer
# again from every size, and one more round routes the resized buffers. The
# round counts only if it routes clean and keeps setup and hold.
if {[info exists ::env(LAYOUT_SRAM_WINDOW_FIRST)] && $::env(LAYOUT_SRAM_WINDOW_FIRST) eq "1"
    && $best_score ne "" && $best_round == $last_round} {
    set resized_nets [list]
    set before_setup [worst_slack -corner WC -max]
    set before_hold  [worst_slack -corner BC -min]
    foreach buffer [$block getInsts] {
        if {![string match sram_clock_buffer_* [$buffer getName]]} {
            continue
        }
        set sram ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set sram [[$iterm getInst] getName]
            }
        }
        lassign [sram_flops $sram] launch capture
        set times [lsort -real [lmap pin [concat $launch $capture] {clock_arrival $pin WC}]]
        set clock [clock_arrival [get_pins $sram/clk] WC]
        set window [expr {max([lindex $times end] - $clock, $clock - [lindex $times 0])}]
        if {$window <= 46.0} {
            continue
        }
        set original [[$buffer getMaster] getName]
        regsub {_ASAP7_75t_(L|R|SL)$} $original {} size
        set choices [list]
        foreach name $sizes {
            foreach vt {L R SL} {
                lappend choices [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
            }
        }
        unset_dont_touch [get_cells [$buffer getName]]
        lassign [tune_sram_buffer $buffer $choices 30.0 $sram_window_aim 20.0 slack $sram_advance_ceiling] \
            master advance window_after sram slack
        set_dont_touch [get_cells [$buffer getName]]
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_size
        if {$new_size ne $size} {
            lappend resized_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
        }
        puts [format "sram_clock: after the rounds %-22s %-22s window %5.1f to %5.1f ps  %s" \
            [$buffer getName] $master $window $window_after $sram]
    }
    if {[llength $resized_nets] > 0} {
        set markers [eco_round 1 0 {} $resized_nets]
        report_slack "window round"
        if {$markers == 0 && [sta::max_slew_violation_count] == 0
            && [worst_slack -corner WC -max] >= min($setup_margin, $before_setup) - 1.0
            && [worst_slack -corner BC -min] >= min($hold_margin, $before_hold)} {
            set best_line [format "5_4_eco: after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
                [worst_slack -corner WC -max] [total_negative_slack -corner WC -max] [worst_slack -corner BC -min]]
            write_db  $result.odb
            write_def $result.def
            write_sdc -no_timestamp $result.sdc
            file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_4_eco_best_drc.rpt
            set best_round "window"
        } else {
            puts "5_4_eco: the window round is not kept"
        }
    }
}

# A layout that still has router markers is written as it stands, for the
# final stage to show them.
if {$keep_wires} {
    puts "5_4_eco: the routed layout is the result"
} elseif {$best_score eq ""} {
    report_slack after
    write_db  $result.odb
    write_def $result.def
    write_sdc -no_timestamp $result.sdc
} else {
    file copy -force $::env(REPORTS_DIR)/5_4_eco_best_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    puts "5_4_eco: round $best_round is the result"
    puts $best_line
}
puts "5_4_eco: done"
