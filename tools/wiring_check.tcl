# ---------------------------------------------------------------------------
# wiring_check.tcl : opens and dead ends of routed wires (laypnr)
# ---------------------------------------------------------------------------

# check_wiring is the layout tool's own command. It lists each fault with
# its net, and wiring_nets takes the nets of all of them.
tee -quiet -variable wiring_text {check_wiring -verbose}
set wiring_nets [list]
foreach {line net} [regexp -all -inline -line {^\S+ (\S+) M\d+ \([\d.]+, [\d.]+\)} $wiring_text] {
    lappend wiring_nets $net
}
set wiring_nets [lsort -unique $wiring_nets]
set wiring_faults [llength [regexp -all -inline -line {^\S+ \S+ M\d+ \([\d.]+, [\d.]+\)} $wiring_text]]
