# ---------------------------------------------------------------------------
# clock_table.tcl : SRAM clock arrivals against their flops
# ---------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, in ps, at one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable report { report_arrival -scene $corner -digits 2 $pin }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
        error "clock_table: no rising clock arrival at [get_full_name $pin] in '$report'"
    }
    return $late
}

proc mean_arrival {pins corner} {
    if {[llength $pins] == 0} {
        error "clock_table: no pins to average"
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Input port that clocks a net, traced back through buffers, inverters and
# clock gates.
proc clock_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Clock pins of the flops that launch an SRAM's inputs and of those that
# capture its read data, through any logic between.
proc sram_flops {name} {
    set cell [get_cells $name]
    set inputs  [list]
    set outputs [list]
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }

    set launch [list]
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend launch $pin
        }
    }
    set capture [list]
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin lib_pin_name] ne "D"} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        lappend capture [get_pins $inst/CLK]
    }
    if {[llength $launch] == 0 || [llength $capture] == 0} {
        error "clock_table: $name has [llength $launch] launch and [llength $capture] capture flops"
    }
    return [list $launch $capture]
}

# Worst setup slack at SS of the paths that an SRAM launches or captures
proc sram_path_slack {sram} {
    set slack 1e9
    foreach direction {-from -to} {
        foreach path [find_timing_paths -corner WC -path_delay max $direction [get_cells $sram] \
                          -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    return $slack
}

# Gives an SRAM clock buffer the master, of those offered, that brings its
# SRAM's clock nearest to an advance over the mean of the SRAM's launch flops
# at SS while the SRAM's window to its launch and capture flops stays within
# an aim. Where no master keeps the window within the aim, the smallest
# window whose advance is at least the floor wins, and failing that the
# largest advance. With score set to slack, the master that gives the
# SRAM's own read and write paths the best worst setup slack at SS wins
# among those within the aim, in place of the one nearest the advance.
# Returns the master's name, the advance, the window, the SRAM and, when
# scored by it, the slack.
proc tune_sram_buffer {buffer masters advance window_aim advance_floor {score advance} {advance_ceiling {}}} {
    set sram ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram [[$iterm getInst] getName]
        }
    }
    if {$sram eq ""} {
        error "clock_table: [$buffer getName] drives no SRAM"
    }
    lassign [sram_flops $sram] launch capture
    set launch_mean [mean_arrival $launch WC]
    set times [lsort -real [lmap pin [concat $launch $capture] {clock_arrival $pin WC}]]
    set earliest [lindex $times 0]
    set latest   [lindex $times end]

    set options [list]
    foreach master $masters {
        $buffer swapMaster $master
        set clock [clock_arrival [get_pins $sram/clk] WC]
        set window [expr {max($latest - $clock, $clock - $earliest)}]
        set slack ""
        if {$score eq "slack"} {
            set slack [sram_path_slack $sram]
        }
        lappend options [list $master [expr {$launch_mean - $clock}] $window $slack]
    }
    set best ""
    foreach option $options {
        lassign $option master this_advance window slack
        if {$window > $window_aim || $this_advance < $advance_floor} {
            continue
        }
        if {$advance_ceiling ne "" && $this_advance > $advance_ceiling} {
            continue
        }
        if {$best eq ""} {
            set best $option
        } elseif {$score eq "slack"} {
            if {$slack > [lindex $best 3]} {
                set best $option
            }
        } elseif {abs($this_advance - $advance) < abs([lindex $best 1] - $advance)} {
            set best $option
        }
    }
    # Where the level puts the window first, a buffer that keeps it gives
    # up advance, and hold repair pays for the SRAM's inputs.
    if {$best eq "" && [info exists ::env(LAYOUT_SRAM_WINDOW_FIRST)] && $::env(LAYOUT_SRAM_WINDOW_FIRST) eq "1"} {
        foreach option $options {
            lassign $option master this_advance window
            if {$window <= $window_aim && ($best eq "" || $this_advance > [lindex $best 1])} {
                set best $option
            }
        }
    }
    if {$best eq ""} {
        foreach option $options {
            lassign $option master this_advance window
            if {$this_advance >= $advance_floor && ($best eq "" || $window < [lindex $best 2])} {
                set best $option
            }
        }
    }
    if {$best eq ""} {
        foreach option $options {
            if {$best eq "" || [lindex $option 1] > [lindex $best 1]} {
                set best $option
            }
        }
    }
    lassign $best master this_advance window slack
    $buffer swapMaster $master
    return [list [$master getName] $this_advance $window [string map {\\ {}} $sram] $slack]
}

# One line per SRAM and corner: arrival at its clock pin, the mean, earliest
# and latest arrival of its launch and capture flops, and the worst distance
# from its clock to any of them.
proc report_sram_clocks {corners file_name} {
    set out [open $file_name w]
    puts $out [format "%-70s %-6s %8s %8s %8s %8s %8s %8s %8s %7s" \
        sram corner clock launch l_min l_max capture c_min c_max window]
    set worst 0.0
    set srams [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [$inst getName]
        }
    }
    foreach inst [lsort -dictionary $srams] {
        lassign [sram_flops $inst] launch capture
        foreach corner $corners {
            set clock [clock_arrival [get_pins $inst/clk] $corner]
            set launch_times  [lsort -real [lmap pin $launch  {clock_arrival $pin $corner}]]
            set capture_times [lsort -real [lmap pin $capture {clock_arrival $pin $corner}]]
            set launch_mean  [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
            set capture_mean [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
            set window 0.0
            foreach time [concat [lindex $launch_times 0] [lindex $launch_times end] \
                                 [lindex $capture_times 0] [lindex $capture_times end]] {
                set window [expr {max($window, abs($time - $clock))}]
            }
            set worst [expr {max($worst, $window)}]
            puts $out [format "%-70s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f" \
                [string map {\\ {}} $inst] $corner $clock \
                $launch_mean [lindex $launch_times 0] [lindex $launch_times end] \
                $capture_mean [lindex $capture_times 0] [lindex $capture_times end] $window]
        }
    }
    close $out
    return $worst
}
