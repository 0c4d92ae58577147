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
# union into its largest rectangles. An edge of one of those rectangles
# next to a pin that the rectangle does not cover counts as a spacing
# fault against the wire on the pin. Such edges are the outline's inner
# edges carried straight on across the die (run integration-2). A pin
# within a window's width of one gets a window in the obstructions of its
# own layer, 0.12 um wider than the pin inside the die, which is above the
# 0.072 um that the router keeps between a wire and an obstruction on M4 to
# M7. Every other pin stays under the obstructions, because a window there
# would expose the block's wires on the tracks beside the pin to the top's
# router (run views-1).
set window [expr {round(0.12 * $dbu)}]

# Concave corners of the outline, each edge carried on into the die until
# it meets the outline again
set corners [lmap point $points {list [lindex $point 0] [lindex $point 1]}]
if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}
set count [llength $corners]
set twice_area 0
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners $index] x1 y1
    lassign [lindex $corners [expr {($index + 1) % $count}]] x2 y2
    set twice_area [expr {$twice_area + $x1 * $y2 - $x2 * $y1}]
}

proc sign {value} {
    expr {$value > 0 ? 1 : ($value < 0 ? -1 : 0)}
}

# Where a ray from a corner along an axis first meets an edge that crosses it
proc ray_end {x y dx dy} {
    global corners count
    set best ""
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $corners $index] x1 y1
        lassign [lindex $corners [expr {($index + 1) % $count}]] x2 y2
        if {$dx != 0 && $x1 == $x2 && min($y1, $y2) <= $y && $y <= max($y1, $y2)} {
            set reach [expr {($x1 - $x) * $dx}]
        } elseif {$dy != 0 && $y1 == $y2 && min($x1, $x2) <= $x && $x <= max($x1, $x2)} {
            set reach [expr {($y1 - $y) * $dy}]
        } else {
            continue
        }
        if {$reach > 0 && ($best eq "" || $reach < $best)} {
            set best $reach
        }
    }
    if {$best eq ""} {
        error "views_abstract: a ray from the corner at $x $y meets no edge"
    }
    return [list [expr {$x + $dx * $best}] [expr {$y + $dy * $best}]]
}

set cut_lines {}
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners [expr {($index - 1 + $count) % $count}]] px py
    lassign [lindex $corners $index] x y
    lassign [lindex $corners [expr {($index + 1) % $count}]] nx ny
    set in_x  [sign [expr {$x - $px}]]
    set in_y  [sign [expr {$y - $py}]]
    set out_x [sign [expr {$nx - $x}]]
    set out_y [sign [expr {$ny - $y}]]
    if {($in_x * $out_y - $in_y * $out_x) * $twice_area >= 0} {
        continue
    }
    foreach {dx dy} [list $in_x $in_y [expr {-$out_x}] [expr {-$out_y}]] {
        lassign [ray_end $x $y $dx $dy] ex ey
        lappend cut_lines [list [expr {min($x, $ex)}] [expr {min($y, $ey)}] [expr {max($x, $ex)}] [expr {max($y, $ey)}]]
    }
}

proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($gap_x, $gap_y)}]
}

set holes [dict create]
set windowed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set pin_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set near 0
            foreach line $cut_lines {
                if {[box_gap $pin_box $line] < $window} {
                    set near 1
                }
            }
            if {!$near} {
                continue
            }
            set layer_name [[$shape getTechLayer] getName]
            dict lappend holes $layer_name [list \
                [expr {max([$box xMin], [$shape xMin] - $window)}] \
                [expr {max([$box yMin], [$shape yMin] - $window)}] \
                [expr {min([$box xMax], [$shape xMax] + $window)}] \
                [expr {min([$box yMax], [$shape yMax] + $window)}]]
            lappend windowed "[$bterm getName] ($layer_name)"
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
puts "views_abstract: [llength $cut_lines] lines carry the outline's inner edges across the die"
puts "views_abstract: windows of [format %.3f [expr {$window / double($dbu)}]] um at [llength $windowed] pins: [join $windowed {, }]"
puts "views_abstract: supply pin layers [lsort -unique $supply_layers]"
puts "views_abstract: done"
