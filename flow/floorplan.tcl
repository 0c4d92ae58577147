# ---------------------------------------------------------------------------
# floorplan.tcl : outline check, utilization and scan swap
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Area of the L from the DIE_AREA polygon (shoelace).
set points $::env(DIE_AREA)
set count  [expr {[llength $points] / 2}]
set twice_area 0.0
for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set twice_area [expr {$twice_area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
                                      - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
}
set die_area [expr {abs($twice_area) / 2.0}]
if {$count != 6} {
    error "floorplan.tcl: DIE_AREA has $count vertices, the L has 6"
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline: L of %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]

# ---------------------------------------------------------------------------
# Repair settings
# ---------------------------------------------------------------------------

# The settings are stored in the design, so every later stage repairs with
# them. They name the layout tool's own options, so they stand with its
# scripts.
if {![info exists ::env(REPAIR_SETTINGS_TCL)]} {
    error "floorplan.tcl: REPAIR_SETTINGS_TCL is not set"
}
source $::env(REPAIR_SETTINGS_TCL)

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
    source $scan_swap

    # The swap puts a new instance of the same name in place of each flop,
    # and the exceptions that named the old one go with it. Reading the
    # constraints again binds them to the scan flops.
    read_sdc $::env(CONSTRAINTS_SDC)
}
