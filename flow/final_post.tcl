# ---------------------------------------------------------------------------
# final_post.tcl : timing by corner, clock and cell figures of the layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_table.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/6_final_checks.rpt

# The flow reads the extracted SPEF once for all corners. Reading it for
# each corner gives the fast corner the figures that sign-off gives.
foreach corner {WC BC} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ===========================================================================
# Timing
# ===========================================================================

set out [open $report w]
close $out
foreach corner {WC BC} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

foreach corner {WC BC} {
    puts [format "final: %s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# ===========================================================================
# Clock tree
# ===========================================================================

# Insertion is the latest arrival at a core flop, skew the spread of the
# late arrivals over the core flops, each at one corner.
set core_flops [list]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[clock_root [$clock_pin getNet]] eq "clk_core"} {
        lappend core_flops [get_pins [$inst getName]/CLK]
    }
}
foreach corner {WC BC} {
    set times [lsort -real [lmap pin $core_flops {clock_arrival $pin $corner}]]
    puts [format "final: %s clk_core insertion %.1f ps, skew %.1f ps over %d flops" $corner \
        [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
}

set window [report_sram_clocks {WC BC} $::env(REPORTS_DIR)/6_sram_clocks.rpt]
puts [format "final: SRAM clocks within %.1f ps of their launch and capture flops" $window]

# ===========================================================================
# Cells
# ===========================================================================

# Hold repair names each buffer it adds hold<number>.
set cells      0
set cell_area  0.0
set hold_cells 0
set hold_area  0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr vt_count($vt)
    }
}
puts [format "final: %d cells, %.1f um2" $cells $cell_area]
puts [format "final: %d hold buffers, %.1f um2, %.2f%% of cell area" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
foreach vt {L R SL} {
    puts [format "final: %-2s %6d cells %5.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
}

# ===========================================================================
# Scan enable tree
# ===========================================================================

# scan_en reaches every scan flop and clock gate through repeaters. Each
# level's largest fanout shows that the tree exists.
set level   0
set nets    [list [[$block findBTerm scan_en] getNet]]
set reached 0
while {[llength $nets] > 0} {
    set next    [list]
    set fanout  0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr reached
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    puts [format "final: scan_en level %d, %d nets, largest fanout %d" $level [llength $nets] $fanout]
    set nets $next
    incr level
}
puts "final: scan_en reaches $reached pins through $level levels"
