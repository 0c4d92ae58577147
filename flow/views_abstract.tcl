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
set outline_rects [lmap rect $outline {
    format "RECT  %s %s %s %s ;" {*}[lmap value $rect {microns $value}]
}]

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
            foreach rect $outline_rects {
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
puts "views_abstract: [llength [$block getBTerms]] ports, obstructions on $layers layers as [llength $outline] rectangles"
puts "views_abstract: supply pin layers [lsort -unique $supply_layers]"
puts "views_abstract: done"
