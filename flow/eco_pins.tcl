# ---------------------------------------------------------------------------
# eco_pins.tcl : other nets' wires kept clear of the port pins
# ---------------------------------------------------------------------------

# The abstract keeps a window of up to 0.12 um beside a pin where a
# top-level wire reaches it. In run margin-9 a repair net of the ECO rounds
# ran on M7 within 0.016 um of clk_core's pin, and the pin window check of
# the views failed. This stage finds such wires at the clock pins, bars the
# pins' sides to them for one routing, and routes their nets again. A
# layout without such a wire is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] route_global.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Window and the layer's spacing beside it, with some room
set reach [expr {round(0.22 * $dbu)}]
set depth [expr {round(1.0 * $dbu)}]

# ===========================================================================
# Keep-out boxes
# ===========================================================================

# The clock ports' pins, each grown by the reach on its layer. The top
# brings its clocks in on wires of double width and spacing, so their pins
# keep the widest windows of the abstract. Only the sides along the die
# edge are barred, so that the pin's own wire keeps its way in.
set keepouts [list]
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "CLOCK"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            # The sides reach as deep into the die as a top wire's end
            # may stand in the window, 1 um past the pin.
            if {$y0 <= [$die yMin]} {
                set band [list $y0 [expr {$y1 + $depth}]]
            } elseif {$y1 >= [$die yMax]} {
                set band [list [expr {$y0 - $depth}] $y1]
            } elseif {$x0 <= [$die xMin]} {
                set band [list $x0 [expr {$x1 + $depth}]]
            } else {
                set band [list [expr {$x0 - $depth}] $x1]
            }
            lassign $band low high
            if {$y0 <= [$die yMin] || $y1 >= [$die yMax]} {
                lappend keepouts [list $layer [expr {$x0 - $reach}] $low $x0 $high [$bterm getNet]]
                lappend keepouts [list $layer $x1 $low [expr {$x1 + $reach}] $high [$bterm getNet]]
            } else {
                lappend keepouts [list $layer $low [expr {$y0 - $reach}] $high $y0 [$bterm getNet]]
                lappend keepouts [list $layer $low $y1 $high [expr {$y1 + $reach}] [$bterm getNet]]
            }
        }
    }
}

# ===========================================================================
# Wires in them
# ===========================================================================

# The boxes are filed by layer in tiles of 10 um, so that each wire shape
# is tested against the boxes of its own tiles only.
set tile [expr {10 * $dbu}]
set tiles [dict create]
set index 0
foreach keepout $keepouts {
    lassign $keepout layer kx0 ky0 kx1 ky1
    for {set tx [expr {$kx0 / $tile}]} {$tx <= $kx1 / $tile} {incr tx} {
        for {set ty [expr {$ky0 / $tile}]} {$ty <= $ky1 / $tile} {incr ty} {
            dict lappend tiles "[$layer getName] $tx $ty" $index
        }
    }
    incr index
}

set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set offenders [list]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
        while {!$hit && [$itr getNextShape $shape]} {
            set rect [$shape cget -shape]
            if {[$rect isVia]} {
                continue
            }
            set name [[$rect getTechLayer] getName]
            set x0 [$rect xMin]
            set y0 [$rect yMin]
            set x1 [$rect xMax]
            set y1 [$rect yMax]
            for {set tx [expr {$x0 / $tile}]} {!$hit && $tx <= $x1 / $tile} {incr tx} {
                for {set ty [expr {$y0 / $tile}]} {!$hit && $ty <= $y1 / $tile} {incr ty} {
                    if {![dict exists $tiles "$name $tx $ty"]} {
                        continue
                    }
                    foreach i [dict get $tiles "$name $tx $ty"] {
                        lassign [lindex $keepouts $i] layer kx0 ky0 kx1 ky1 owner
                        if {$owner ne $net && $x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
                            set hit 1
                            break
                        }
                    }
                }
            }
        }
    }
    if {$hit} {
        lappend offenders $net
    }
}
puts "eco_pins: [llength $keepouts] keep-out boxes, [llength $offenders] nets with wires in them"

# ===========================================================================
# Route them again
# ===========================================================================

if {[llength $offenders] > 0} {
    set obstructions [list]
    foreach keepout $keepouts {
        lassign $keepout layer kx0 ky0 kx1 ky1
        lappend obstructions [odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1]
    }
    global_route -start_incremental
    foreach net $offenders {
        puts "eco_pins: [$net getName] routed again"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set report $::env(REPORTS_DIR)/5_4_pins_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }

    # Markers against an obstruction are the notch's, which no wire mends
    # (runs.rst), or the keep-outs', which are gone again.
    set markers 0
    if {![file exists $report]} {
        error "eco_pins: no router report $report"
    }
    set handle [open $report]
    foreach {match sources} [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)} [read $handle]] {
        if {![string match *obstruction* $sources]} {
            incr markers
        }
    }
    close $handle
    source $::env(WIRING_CHECK_TCL)
    puts "eco_pins: $markers router markers, $wiring_faults wiring faults"
    if {$markers > 0 || $wiring_faults > 0} {
        error "eco_pins: the nets did not route clean"
    }

    write_db  $::env(RESULTS_DIR)/5_route.odb
    write_def $::env(RESULTS_DIR)/5_route.def
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
puts "eco_pins: done"
