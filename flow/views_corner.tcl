# ---------------------------------------------------------------------------
# views_corner.tcl : parasitics and port timing model of one mode and corner
# ---------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# ===========================================================================
# Extraction
# ===========================================================================

# The functional session extracts, and the shift session of the same
# corner reads its parasitics.
set mode $::env(VIEW_MODE)
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
    write_spef $::env(VIEW_SPEF)
} elseif {$mode ne "shift"} {
    error "views_corner: no mode $mode"
}
read_spef $::env(VIEW_SPEF)

# ===========================================================================
# Constraints
# ===========================================================================

# The budgets' reference needs the wires, and a load set after the
# parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Mean register latency of each clock, against which the port budgets count
set out [open $::env(VIEW_CLOCKS) w]
foreach clock {clk_core clk_fabric} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        error "views_corner: no register latency for $clock"
    }
    puts $out [format "%s %s %.2f" $::env(VIEW_CORNER) $clock $mean]
}
close $out

# ===========================================================================
# Timing model
# ===========================================================================

# The tree's insertion belongs inside the arcs, which count from the clock
# pins, so no source latency is added.
set_clock_latency -source 0 [all_clocks]
set library $::env(VIEW_CELL)_$::env(VIEW_CORNER)
if {$mode eq "shift"} {
    set library $::env(VIEW_CELL)_shift_$::env(VIEW_CORNER)
}
write_timing_model -library_name $library -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

puts "views_corner: done"
