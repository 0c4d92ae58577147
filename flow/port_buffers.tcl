# ---------------------------------------------------------------------------
# port_buffers.tcl : a buffer of its own for every signal port
# ---------------------------------------------------------------------------

# The flow buffers the ports before global placement, but the scan_out
# gates come later, with the chains, and repair may fold a port buffer into
# the logic behind it. Every signal port whose net meets anything but one
# buffer gets a buffer beside its pin here. The clock ports are left to the
# tree. The new cells stand on the pin and need a detailed placement.
proc bare_ports {} {
    set bare [list]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_fabric}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
            && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            continue
        }
        lappend bare $bterm
    }
    return $bare
}

proc buffer_bare_ports {master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "port_buffers: no master $master_name"
    }
    set core  [$block getCoreArea]
    set added 0
    foreach bterm [bare_ports] {
        set net    [$bterm getNet]
        set iterms [$net getITerms]

        # Buffer and its new net
        set name   [string map {[ _ ] _} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master port_buffer_$name]
        set inner  [odb::dbNet_create $block port_net_$name]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }

        # Place on the pin, pulled inside the core
        set box [$bterm getBBox]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    return $added
}
