# ---------------------------------------------------------------------------
# report_place.tcl : timing, area and Vt share of the placed design
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_place_checks.rpt

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

report_checks -corner WC -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_core] \
    -group_path_count 40 -endpoint_path_count 1 -format end > $report
report_checks -corner WC -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner BC -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Worst setup slack by launching and capturing clock, and at the ports
proc worst_setup {label args} {
    set slack ""
    foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 1 {*}$args] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    if {$slack eq ""} {
        puts [format "report_place: %-22s no path" $label]
    } else {
        puts [format "report_place: %-22s worst setup slack %8.1f ps" $label $slack]
    }
}

worst_setup "clk_core"            -from [get_clocks clk_core]   -to [get_clocks clk_core]
worst_setup "clk_fabric"          -from [get_clocks clk_fabric] -to [get_clocks clk_fabric]
worst_setup "clk_fabric>clk_core" -from [get_clocks clk_fabric] -to [get_clocks clk_core]
worst_setup "clk_core>clk_fabric" -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
worst_setup "inputs"              -from [all_inputs]
worst_setup "outputs"             -to [all_outputs]
puts [format "report_place: setup TNS %.1f ps, hold WNS %.1f ps" \
    [total_negative_slack -corner WC -max] [worst_slack -corner BC -min]]

# ---------------------------------------------------------------------------
# Area, utilization and threshold voltage
# ---------------------------------------------------------------------------

set points $::env(DIE_AREA)
set count  [expr {[llength $points] / 2}]
set twice_area 0.0
for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set twice_area [expr {$twice_area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
                                      - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
}
set die_area [expr {abs($twice_area) / 2.0}]

set cells 0
set cell_area 0.0
set macro_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr vt_count($vt)
    }
}
puts [format "report_place: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cells $cell_area $macro_area]
puts [format "report_place: utilization %.1f%% of the L (%.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $die_area}] $die_area]
foreach vt {L R SL} {
    puts [format "report_place: %-2s %6d cells %5.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
}

# ---------------------------------------------------------------------------
# Layout for other tools
# ---------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/3_place.def
puts "report_place: done"
