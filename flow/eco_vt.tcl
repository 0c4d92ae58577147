# ---------------------------------------------------------------------------
# eco_vt.tcl : threshold-voltage repair of the routed layout
# ---------------------------------------------------------------------------

# The ECO rounds leave a few setup and slew misses, and every round of
# placement and routing moved the worst slack by tens of ps. This stage
# changes threshold voltages alone. The flavours of a cell share its
# layout, so no cell moves and no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_5_vt.spef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {WC BC} {
    read_spef -corner $corner $spef
}

proc report_slack {label} {
    puts [format "5_5_vt: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [worst_slack -corner WC -max] [total_negative_slack -corner WC -max] [worst_slack -corner BC -min]]
    puts "5_5_vt: $label, [sta::max_slew_violation_count] pins over their slew limit"
}

report_slack before
source $::env(WIRING_CHECK_TCL)
puts "5_5_vt: before, $wiring_faults wiring faults"

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

# ===========================================================================
# SRAM clocks
# ===========================================================================

# The rounds resize and buffer around the register tree after the ECO stage
# has set the SRAM buffers, and in run margin-5 the windows of pipeline 1's
# bucket SRAMs 6 to 9 came to 52 to 55 ps after them. Where the level puts
# the window first, an SRAM whose window is now over 48 ps takes the flavour
# of its buffer that gives the smallest window. A flavour change touches no
# wire. The hold check below takes back any change that breaks hold.
if {[info exists ::env(LAYOUT_SRAM_WINDOW_FIRST)] && $::env(LAYOUT_SRAM_WINDOW_FIRST) eq "1"} {
    source [file join [file dirname [info script]] clock_table.tcl]
    set changed 0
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
        set earliest [lindex $times 0]
        set latest   [lindex $times end]
        set original [$buffer getMaster]
        set best     $original
        set clock    [clock_arrival [get_pins $sram/clk] WC]
        set best_window [expr {max($latest - $clock, $clock - $earliest)}]
        set before $best_window
        if {$best_window <= 48.0} {
            continue
        }
        regsub {_ASAP7_75t_(L|R|SL)$} [$original getName] {} size
        unset_dont_touch [get_cells [$buffer getName]]
        foreach vt {L R SL} {
            set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
            $buffer swapMaster $master
            set clock  [clock_arrival [get_pins $sram/clk] WC]
            set window [expr {max($latest - $clock, $clock - $earliest)}]
            if {$window < $best_window} {
                set best $master
                set best_window $window
            }
        }
        $buffer swapMaster $best
        set_dont_touch [get_cells [$buffer getName]]
        if {$best ne $original} {
            incr changed
        }
        puts [format "5_5_vt: %-22s %-22s window %5.1f to %5.1f ps  %s" [$buffer getName] [$best getName] \
            $before $best_window [string map {\\ {}} $sram]]
    }
    puts "5_5_vt: $changed SRAM clock buffers took another flavour"
}

# ===========================================================================
# Setup
# ===========================================================================

# Sign-off, with its own extraction, read up to 6.6 ps less slack on the
# paths that this step had brought to +0.1 ps (runs final-13, signoff-5),
# so the step aims 15 ps above zero, or at the level's ECO aim if higher.
set vt_margin 15
if {[info exists ::env(LAYOUT_ECO_SETUP_MARGIN)] && $::env(LAYOUT_ECO_SETUP_MARGIN) ne ""} {
    set vt_margin [expr {max($vt_margin, $::env(LAYOUT_ECO_SETUP_MARGIN))}]
}
repair_timing -setup -sequence vt_swap -setup_margin $vt_margin -repair_tns 100 -verbose

# The repair can also take another size with the faster flavour (BUFx4f
# LVT to BUFx5 SLVT in run power-1b), whose pins the routed wires may miss.
# Such cells go back to their own master.
set resized 0
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after  [$inst getMaster]
    if {$after ne $before && [regsub {_ASAP7_75t_(L|R|SL)$} [$before getName] {}]
                             ne [regsub {_ASAP7_75t_(L|R|SL)$} [$after getName] {}]} {
        $inst swapMaster $before
        incr resized
    }
}
puts "5_5_vt: $resized cells that the repair resized went back to their size"

# ===========================================================================
# Slew
# ===========================================================================

# The driver of each net over its slew limit takes the SLVT flavour of its
# own size, where it has one.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]

set swapped 0
foreach {match pin_name} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL"} {
            continue
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> size]} {
            continue
        }
        set faster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
        if {$faster ne "NULL" && ![$inst isDoNotTouch]} {
            $inst swapMaster $faster
            incr swapped
        }
    }
}
puts "5_5_vt: $swapped drivers of nets over their slew limit made SLVT"

# ===========================================================================
# Hold guard
# ===========================================================================

# Faster cells can take hold margin. If hold fails at BC, every change of
# this stage is undone.
report_slack after
if {[worst_slack -corner BC -min] < 0} {
    foreach inst [$block getInsts] {
        set before [dict get $masters [$inst getName]]
        if {[$inst getMaster] ne $before} {
            $inst swapMaster $before
        }
    }
    puts "5_5_vt: hold failed at BC, every change undone"
    report_slack after
}

set changed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne [dict get $masters [$inst getName]]} {
        incr changed
    }
}
puts "5_5_vt: $changed cells changed their threshold voltage"
source $::env(WIRING_CHECK_TCL)
puts "5_5_vt: after, $wiring_faults wiring faults"
if {$wiring_faults > 0} {
    error "5_5_vt: the threshold swaps left wiring faults on nets $wiring_nets"
}


write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "5_5_vt: done"
