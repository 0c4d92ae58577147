# ---------------------------------------------------------------------------
# views_abstract.tcl : LEF abstract of the slice on its L outline
# ---------------------------------------------------------------------------

read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $::env(VIEW_RAW_LEF)

# ===========================================================================
# Outline as rectangles
# ===========================================================================

# The die is rectilinear. It is cut into horizontal bands at every vertex
# height, and each band into the spans that lie inside the outline.
set points [[$block getDieAreaPolygon] getPoints]
set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set outline {}
for {set index 0} {$index < [llength $heights] - 1} {incr index} {
    set low  [lindex $heights $index]
    set high [lindex $heights [expr {$index + 1}]]
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set corner 0} {$corner < [llength $points]} {incr corner} {
        lassign [lindex $points $corner] x1 y1
        lassign [lindex $points [expr {($corner + 1) % [llength $points]}]] x2 y2
        if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
            lappend crossings $x1
        }
    }
    foreach {left right} [lsort -integer $crossings] {
        lappend outline [list $left $low $right $high]
    }
}
if {[llength $outline] < 2} {
    error "views_abstract: the die is not rectilinear ([llength $outline] band)"
}

proc microns {value} {
    global dbu
    return [format %g [expr {$value / double($dbu)}]]
}

# ===========================================================================
# Obstructions on the outline
# ===========================================================================

# The abstract blocks every layer over the whole box, notch included. Each
# obstruction becomes the outline's rectangles, so that the parser can use
# the notch, and the Pad layer, on which the slice draws nothing, is left
# free. The technology LEF defines no OVERLAP layer, so the macro's size
# stays the box.
set box [$block getDieArea]
set box_rect [format "RECT  %s %s %s %s ;" [microns [$box xMin]] [microns [$box yMin]] \
                  [microns [$box xMax]] [microns [$box yMax]]]

# ===========================================================================
# Pin windows
# ===========================================================================

# The top's router merges a macro's obstructions on a layer and cuts the
# union into its largest rectangles. Where an edge of one of those lies
# next to a pin that the rectangle does not cover, the router reports the
# wire on the pin too close to it. The L's inner edges meet the die edge at
# the middle of the south edge and of the west edge, where clk_core and a
# west pin stand (run integration-2). Each signal pin therefore gets a window
# in the obstructions of its own layer, 0.12 um wider than the pin on every
# side inside the die, above the largest spacing of M4 to M7.
set window 120
set holes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer_name [[$shape getTechLayer] getName]
            dict lappend holes $layer_name [list \
                [expr {max([$box xMin], [$shape xMin] - $window)}] \
                [expr {max([$box yMin], [$shape yMin] - $window)}] \
                [expr {min([$box xMax], [$shape xMax] + $window)}] \
                [expr {min([$box yMax], [$shape yMax] + $window)}]]
        }
    }
}

# Rectangles less one hole: the parts left, below, right and above it.
proc subtract {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
            lappend result $rect
            continue
        }
        if {$hx0 > $x0} { lappend result [list $x0 $y0 $hx0 $y1] }
        if {$hx1 < $x1} { lappend result [list $hx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $hx0)}]
        set mx1 [expr {min($x1, $hx1)}]
        if {$hy0 > $y0} { lappend result [list $mx0 $y0 $mx1 $hy0] }
        if {$hy1 < $y1} { lappend result [list $mx0 $hy1 $mx1 $y1] }
    }
    return $result
}

proc layer_rects {layer_name} {
    global outline holes
    set rects $outline
    if {[dict exists $holes $layer_name]} {
        foreach hole [dict get $holes $layer_name] {
            set rects [subtract $rects $hole]
        }
    }
    return [lmap rect $rects {
        format "RECT  %s %s %s %s ;" {*}[lmap value $rect {microns $value}]
    }]
}

set in  [open $::env(VIEW_RAW_LEF)]
set raw [split [read $in] "\n"]
close $in

set lines {}
set inside_obs 0
set layer ""
set layers 0
foreach line $raw {
    set text [string trim $line]
    if {$text eq "OBS"} {
        set inside_obs 1
    } elseif {$inside_obs && $text eq "END"} {
        set inside_obs 0
    } elseif {$inside_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
        if {$layer eq "Pad"} {
            continue
        }
        incr layers
    } elseif {$inside_obs && [string match RECT* $text]} {
        if {$text ne $box_rect} {
            error "views_abstract: obstruction on $layer is not the box: $text"
        }
        if {$layer ne "Pad"} {
            foreach rect [layer_rects $layer] {
                lappend lines "     $rect"
            }
        }
        continue
    }
    lappend lines $line
}
if {$layers == 0} {
    error "views_abstract: the abstract has no obstruction"
}

set out [open $::env(VIEW_LEF) w]
puts -nonewline $out [join $lines "\n"]
close $out

# ===========================================================================
# Summary
# ===========================================================================

set supply_layers {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend supply_layers [[$shape getTechLayer] getName]
        }
    }
}
puts "views_abstract: [llength [$block getBTerms]] ports, obstructions on $layers layers as [llength $outline] rectangles less the pin windows"
puts "views_abstract: supply pin layers [lsort -unique $supply_layers]"
puts "views_abstract: done"
