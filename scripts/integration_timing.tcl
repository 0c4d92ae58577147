# ---------------------------------------------------------------------------
# integration_timing.tcl : the small top timed at one corner on the views
# ---------------------------------------------------------------------------

foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_liberty $::env(TOP_SLICE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design cls_top

# Mean register latency of each of the slice's clocks at this corner
set in [open $::env(TOP_CLOCKS)]
foreach line [split [read $in] "\n"] {
    if {[llength $line] == 3 && [lindex $line 0] eq $::env(TOP_CORNER)} {
        set latency([lindex $line 1]) [lindex $line 2]
    }
}
close $in
foreach clock {clk_core clk_fabric} {
    if {![info exists latency($clock)]} {
        error "integration_timing: no latency of $clock at $::env(TOP_CORNER) in $::env(TOP_CLOCKS)"
    }
}
set ::core_register_latency   $latency(clk_core)
set ::fabric_register_latency $latency(clk_fabric)

read_sdc $::env(TOP_SDC)
read_sdf $::env(TOP_SDF)

# ===========================================================================
# Slack at each port of the slice
# ===========================================================================

# An input is checked at the slice's pin, and an output at the stand-in
# that captures it.
proc port_slack {port direction side} {
    set pin [get_pins u_slice/$port]
    if {$direction eq "input"} {
        set paths [find_timing_paths -to $pin -path_delay $side]
    } else {
        set paths [find_timing_paths -through $pin -path_delay $side]
    }
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(TOP_OUT) w]
set count 0
set in [open $::env(TOP_PORTS)]
foreach line [split [read $in] "\n"] {
    if {[llength $line] < 2} {
        continue
    }
    lassign $line port direction
    puts $out "$port $direction [port_slack $port $direction max] [port_slack $port $direction min]"
    incr count
}
close $in
close $out

report_checks -path_delay max -format full_clock_expanded -group_path_count 1
report_checks -path_delay min -format full_clock_expanded -group_path_count 1
report_annotated_delay -cell
report_annotated_check -setup -hold
puts "integration_timing: $count ports at $::env(TOP_CORNER)"
puts "integration_timing: done"
