# ---------------------------------------------------------------------------
# eco_power.tcl : threshold-voltage recovery of the routed layout
# ---------------------------------------------------------------------------

# Cells with setup slack to spare take the next higher threshold voltage
# (SLVT to LVT, then LVT to RVT), which leaks less and switches with less
# internal power. The flavours of a cell share its layout, so no cell moves
# and no wire changes. Clock tree cells, clock gates, SRAM clock buffers
# and cells marked dont_touch keep their flavour, since the tree's
# insertion delay is near its limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_6_power.spef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {WC BC} {
    read_spef -corner $corner $spef
}

proc report_slack {label} {
    puts [format "5_6_power: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit" \
        $label [worst_slack -corner WC -max] [total_negative_slack -corner WC -max] \
        [worst_slack -corner BC -min] [sta::max_slew_violation_count]]
}

report_slack before

# No path through a swapped cell may end under 15 ps of setup slack at WC
# (the level's ECO aim where that is higher), the margin of the threshold
# repair before it, and the worst slack and
# the total negative slack may not get worse by more than 1 ps. A swap also
# changes pin loads and slews beside the paths, and after the rounds the
# worst slack of run power-1m read 0.2 ps less with no swapped cell left on
# or beside a path under the floor.
set setup_floor 15.0
if {[info exists ::env(LAYOUT_ECO_SETUP_MARGIN)] && $::env(LAYOUT_ECO_SETUP_MARGIN) ne ""} {
    set setup_floor [expr {max($setup_floor, double($::env(LAYOUT_ECO_SETUP_MARGIN)))}]
}
set tolerance   1.0
set wns_before [worst_slack -corner WC -max]
set tns_before [total_negative_slack -corner WC -max]
set slews_before [sta::max_slew_violation_count]

# Output pins with loads whose slew is over 90% of the limit, with their
# slews in ps.
proc high_slew_pins {limit} {
    set pins [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "INF" && $slew > 0.9 * $limit
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] > 0} {
            dict set pins [get_full_name $pin] $slew
        }
    }
    return $pins
}
set slew_limit  [sta::max_slew_check_limit]
set high_before [high_slew_pins $slew_limit]

# ===========================================================================
# Cells that keep their flavour
# ===========================================================================

set keep [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set keep [[$iterm getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match ICG* $master] || [string match SDF* $master]
        || [string match sram_clock_* [$inst getName]]} {
        dict set keep [$inst getName] 1
    }
}

# ===========================================================================
# Swaps by slack
# ===========================================================================

# Worst setup slack of any path through the cell's outputs, in ps.
proc cell_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "INF" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Cells on the setup paths that miss the floor, among the given swaps, and
# the cells on the nets of those paths, whose pin loads a swap also
# changes. The worst path of every endpoint under the floor is read, so
# that endpoints that missed before the swaps cannot crowd out the others
# (run power-1j).
proc cells_on_misses {swapped floor} {
    set found [dict create]
    foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $floor] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cells [get_cells -of_objects $pin]
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set cells [concat $cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]]
            }
            foreach cell $cells {
                set name [get_full_name $cell]
                if {[dict exists $swapped $name]} {
                    dict set found $name 1
                }
            }
        }
    }
    return [dict keys $found]
}

set swaps [dict create]
# A swap slows a cell by some 10 to 30%, so only cells with 40 ps of slack
# are tried; with 25 ps the paths under the floor outnumbered what the
# rounds could take back (run power-1m).
foreach {from to threshold} {SL L 40.0 L R 40.0} {
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $keep $name] || ![regexp "^(.+)_ASAP7_75t_${from}\$" [[$inst getMaster] getName] -> size]} {
            continue
        }
        set slower [[ord::get_db] findMaster ${size}_ASAP7_75t_$to]
        if {$slower eq "NULL" || [cell_slack $inst] < $threshold} {
            continue
        }
        dict set swapped $name [$inst getMaster]
    }
    dict for {name master} $swapped {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [regsub "_${from}\$" [$master getName] "_$to"]]
    }
    set tried [dict size $swapped]

    # Cells on paths that fall under the floor go back, until none is left.
    for {set round 1} {$round <= 40} {incr round} {
        set back [cells_on_misses $swapped $setup_floor]
        if {[llength $back] == 0} {
            break
        }
        puts "5_6_power: $from to $to, round $round, [llength $back] cells go back"
        foreach name $back {
            [$block findInst $name] swapMaster [dict get $swapped $name]
            dict unset swapped $name
        }
    }
    puts [format "5_6_power: %s to %s after the rounds, setup WNS %.1f ps, TNS %.1f ps" $from $to \
        [worst_slack -corner WC -max] [total_negative_slack -corner WC -max]]
    if {[worst_slack -corner WC -max] < min($setup_floor, $wns_before) - $tolerance
        || [total_negative_slack -corner WC -max] < $tns_before - $tolerance} {
        dict for {name master} $swapped {
            [$block findInst $name] swapMaster $master
        }
        puts "5_6_power: $from to $to lost setup slack after 40 rounds, every swap undone"
        set swapped [dict create]
    }
    puts "5_6_power: $from to $to, [dict size $swapped] of $tried cells kept the slower flavour"
    dict for {name master} $swapped {
        if {![dict exists $swaps $name]} {
            dict set swaps $name $master
        }
    }
}

# ===========================================================================
# Slew and hold guard
# ===========================================================================

# A slower driver can pass its net's slew limit. The drivers of nets over
# their limit that this stage changed go back.
if {[sta::max_slew_violation_count] > $slews_before} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set back 0
    foreach {match pin_name} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] \
                            -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $swaps $name]} {
                [$block findInst $name] swapMaster [dict get $swaps $name]
                dict unset swaps $name
                incr back
            }
        }
    }
    puts "5_6_power: $back drivers of nets over their slew limit went back"
}

# Sign-off's extraction can read a net's load some percent higher than the
# flow's. In the derivative's first layout of release 1.6 this step left
# rebuffer7181/Y, which drives 155 um of M7 to an SRAM data pin, at 318.7
# ps against its 320 ps limit, and sign-off read 337.9 ps. A pin that the
# swaps take over 90% of the limit, or further over it than before, has
# its changed driver and the changed drivers of that driver's inputs go
# back, for up to three passes.
for {set pass 1} {$pass <= 3} {incr pass} {
    set back 0
    dict for {pin slew} [high_slew_pins $slew_limit] {
        if {[dict exists $high_before $pin] && $slew <= [dict get $high_before $pin]} {
            continue
        }
        set cell [get_cells -of_objects [get_pins $pin]]
        set names [list [get_full_name $cell]]
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                lappend names [get_full_name [get_cells -of_objects $driver]]
            }
        }
        foreach name $names {
            if {[dict exists $swaps $name]} {
                [$block findInst $name] swapMaster [dict get $swaps $name]
                dict unset swaps $name
                incr back
            }
        }
    }
    puts "5_6_power: slew margin, pass $pass, $back cells go back"
    if {$back == 0} {
        break
    }
}

report_slack after
if {[worst_slack -corner BC -min] < 0 || [worst_slack -corner WC -max] < min($setup_floor, $wns_before) - $tolerance
    || [total_negative_slack -corner WC -max] < $tns_before - $tolerance
    || [sta::max_slew_violation_count] > $slews_before} {
    dict for {name master} $swaps {
        [$block findInst $name] swapMaster $master
    }
    puts "5_6_power: timing failed after the swaps, every change undone"
    set swaps [dict create]
    report_slack after
}

set counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
    }
}
puts "5_6_power: [dict size $swaps] cells changed their threshold voltage, now SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R]"

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "5_6_power: done"
