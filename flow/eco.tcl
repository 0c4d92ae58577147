# ---------------------------------------------------------------------------
# eco.tcl : repair and incremental routing of the routed layout
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_global.tcl]
source [file join [file dirname [info script]] clock_table.tcl]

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
report_slack before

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

lassign [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt] markers violating
puts "5_4_eco: $markers router violations before, apart from the notch's, [llength $violating] signal nets in them"

set timing_clean [expr {[worst_slack -corner WC -max] >= 0 && [worst_slack -corner BC -min] >= 0}]
if {$timing_clean && $markers == 0} {
    puts "5_4_eco: no violation, the routed layout stays as it is"
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    write_def $::env(RESULTS_DIR)/5_route.def
    puts "5_4_eco: done"
    return
}

# ===========================================================================
# Repair
# ===========================================================================

remove_fillers
global_route -start_incremental

if {!$timing_clean} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    repair_timing_helper -setup
    repair_timing_helper -hold

    # Cells that were there before and kept their size are locked while the
    # new and resized ones are legalized, so the routes around them hold.
    set locked [list]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

# ===========================================================================
# Routing
# ===========================================================================

# The nets of the router's violations lose their wires, so that they are
# routed again from new guides rather than mended in place. Repeated rounds
# with other seeds were tried and drifted away (143, 122, 410 and 1,022
# violations), so there is one.
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set ripped 0
foreach name $violating {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
    }
}
global_route -end_incremental
detailed_route -output_drc $report -verbose 1
lassign [violation_nets $report] markers violating
puts "5_4_eco: wires of $ripped nets removed, $markers router violations left apart from the notch's"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef

# ===========================================================================
# SRAM clocks
# ===========================================================================

# Routing moves the SRAM advances by some ps. Each SRAM buffer keeps its size
# and takes the threshold voltage that brings its advance nearest to 30 ps,
# which needs no new wire, since the flavours share their layout.
foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
        continue
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] {} size
    set flavours [lmap vt {L R SL} {[ord::get_db] findMaster ${size}_ASAP7_75t_$vt}]
    unset_dont_touch [get_cells [$buffer getName]]
    lassign [tune_sram_buffer $buffer $flavours 30.0] master advance sram
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "sram_clock: %-22s %-22s advance %5.1f ps  %s" [$buffer getName] $master $advance $sram]
}

report_slack after

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "5_4_eco: done"
