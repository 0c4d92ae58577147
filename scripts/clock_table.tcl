# ---------------------------------------------------------------------------
# clock_table.tcl : SRAM clock arrivals against their flops
# ---------------------------------------------------------------------------

# Late arrival of the rising clock edge, in ps, with the SDC's derates.
# A pin that no clock reaches gives "-", since its arrival reads 0.
proc rise_arrival {pin} {
    if {[catch {get_property $pin clocks} clocks] || [llength $clocks] == 0} {
        return "-"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return "-"
    }
    return $arrival
}

# Flop behind a fan-in start or fan-out end, or "" for a port or other cell.
proc flop_of {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
        return ""
    }
    return [expr {[is_flop $cell] ? $cell : ""}]
}

proc is_flop {cell} {
    return [regexp {^(DFF|SDF)} [get_property $cell ref_name]]
}

proc cell_pins {cell pattern} {
    return [get_pins -of_objects $cell -filter "lib_pin_name =~ $pattern"]
}

# ===========================================================================
# Design and corner
# ===========================================================================

foreach lef $::env(CLOCK_TABLE_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_TABLE_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_TABLE_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TABLE_SDC)

set out [open $::env(CLOCK_TABLE_OUT) w]
puts $out "corner $::env(CLOCK_TABLE_CORNER)"

# Without a SPEF the wires are estimated from the placement, and the table
# says so.
if {$::env(CLOCK_TABLE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TABLE_SPEF)
    puts $out "parasitics $::env(CLOCK_TABLE_SPEF)"
} else {
    source $::env(CLOCK_TABLE_RC)
    estimate_parasitics -placement
    puts $out "parasitics placement"
}

# ===========================================================================
# Core flops
# ===========================================================================

set core_flops [list]
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_flop $cell]} {
        lappend core_flops $pin
    }
}
if {[llength $core_flops] == 0} {
    error "clock_table: no flop on clk_core"
}

# A built tree drives the flops through many leaf nets, so a handful of
# nets means the clock was never buffered.
set leaf_nets [dict create]
set earliest 1e9
set latest  -1e9
set unclocked 0
foreach pin $core_flops {
    dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
    set arrival [rise_arrival $pin]
    if {$arrival eq "-"} {
        incr unclocked
        continue
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest   [expr {max($latest, $arrival)}]
}
puts $out "leaf_nets [dict size $leaf_nets]"
puts $out [format "flops %d %d %.2f %.2f" [llength $core_flops] $unclocked $earliest $latest]

# ===========================================================================
# SRAMs
# ===========================================================================

# Launch flops are the registers in the fan-in of address, write-enable,
# chip-enable and write-data pins. Capture flops are those that rd_out
# reaches through any logic.
set srams [get_cells * -filter "ref_name =~ fakeram*"]
puts $out "srams [llength $srams]"
foreach sram $srams {
    set name [get_full_name $sram]
    puts $out "sram [string map {\\ {}} $name] [rise_arrival [cell_pins $sram clk]]"

    set inputs [concat [cell_pins $sram addr_in*] [cell_pins $sram we_in] [cell_pins $sram ce_in] \
                    [cell_pins $sram wd_in*]]
    set launch [dict create]
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [flop_of $pin]
        if {$cell ne ""} {
            dict set launch [get_full_name $cell] [rise_arrival [cell_pins $cell CLK]]
        } elseif {[catch {get_full_name [get_cells -of_objects $pin]} owner] || $owner ne $name} {
            puts $out "other [string map {\\ {}} [get_full_name $pin]]"
        }
    }
    dict for {flop arrival} $launch {
        puts $out "launch [string map {\\ {}} $flop] $arrival"
    }

    set capture [dict create]
    foreach pin [get_fanout -from [cell_pins $sram rd_out*] -endpoints_only -flat] {
        set cell [flop_of $pin]
        if {$cell ne ""} {
            dict set capture [get_full_name $cell] [rise_arrival [cell_pins $cell CLK]]
        } else {
            puts $out "other [string map {\\ {}} [get_full_name $pin]]"
        }
    }
    dict for {flop arrival} $capture {
        puts $out "capture [string map {\\ {}} $flop] $arrival"
    }
}

puts $out "done"
close $out
