# ---------------------------------------------------------------------------
# port_arcs.tcl : setup, hold and clock-to-output of each slice port
# ---------------------------------------------------------------------------

foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARCS_NETLIST)

# The block is timed as sign-off times it, on its routed netlist and
# extracted parasitics with its own constraints. The model is timed alone
# in a wrapper, with nothing but clocks, since it carries the rest.
if {$::env(ARCS_SOURCE) eq "block"} {
    link_design $::env(ARCS_DESIGN)
    set ::clock_tree_built 1
    read_sdc $::env(ARCS_SDC)
} else {
    link_design $::env(ARCS_DESIGN)_wrapper
    create_clock -name clk_core   -period 10000 [get_ports clk_core]
    create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

    # An ideal clock reaches a model's clock pin ahead by the model's own
    # insertion, as if the top's tree were already balanced to it. The arcs
    # count from the pin, so the clock is propagated, which adds nothing.
    set_propagated_clock [all_clocks]
}

# ===========================================================================
# Port figures
# ===========================================================================

# Every port gets a delay of zero from its clock's edge at the clock pin,
# with no uncertainty, so that slack turns into the figure itself: the
# latest arrival against the period for setup and clock-to-output, and the
# earliest for hold and the fastest output.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set_load 5 [all_outputs]

set ports {}
set in [open $::env(ARCS_PORTS)]
foreach line [split [read $in] "\n"] {
    if {[llength $line] >= 3} {
        lassign $line port direction clock
        lappend ports [list $port $direction $clock]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
}
close $in
if {[llength $ports] == 0} {
    error "port_arcs: no ports in $::env(ARCS_PORTS)"
}

# Parasitics last, since a load set after them is timed wrongly
if {$::env(ARCS_SOURCE) eq "block"} {
    read_spef $::env(ARCS_SPEF)
}

proc worst_slack {port direction side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set out [open $::env(ARCS_OUT) w]
foreach entry $ports {
    lassign $entry port direction clock
    set period [get_property [get_clocks $clock] period]
    set late  [worst_slack $port $direction max]
    set early [worst_slack $port $direction min]
    if {$direction eq "input"} {
        set late_figure  [expr {$late eq "" ? "-" : [format %.2f [expr {$period - $late}]]}]
        set early_figure [expr {$early eq "" ? "-" : [format %.2f [expr {-$early}]]}]
    } else {
        set late_figure  [expr {$late eq "" ? "-" : [format %.2f [expr {$period - $late}]]}]
        set early_figure [expr {$early eq "" ? "-" : [format %.2f $early]}]
    }
    puts $out "$port $direction $late_figure $early_figure"
}
close $out

puts "port_arcs: [llength $ports] ports of the $::env(ARCS_SOURCE)"
puts "port_arcs: done"
