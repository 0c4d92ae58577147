# ---------------------------------------------------------------------------
# pins.tcl : port placement on the L outline, by port name
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$width / 2.0}]

# The die's inner corner is the vertex of DIE_AREA on no side of the box.
foreach {x y} $::env(DIE_AREA) {
    if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
        set notch_x $x
        set notch_y $y
    }
}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Port bits of a pattern, in dictionary order (bus bits ascending).
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    if {[llength $names] == 0} {
        error "pins.tcl: no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# Centre of the routing track of a layer nearest to a coordinate, and the
# layer's width. Pins of another width or off their track leave the router
# width-table and on-grid violations that no wire can mend.
proc track_of {layer_name coordinate} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set track [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [list [expr {($origin + $track * $step) / double($dbu)}] [expr {[$layer getWidth] / double($dbu)}]]
}

# Pins along a vertical edge at x, from y_start by step, alternating layers.
# Side says where the die lies: west or east of the edge.
proc pins_on_vertical {names x side y_start step layers} {
    set length 0.6
    set offset [expr {$side eq "west" ? -$length / 2.0 : $length / 2.0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [track_of $layer [expr {$y_start + $index * $step}]] y width
        place_pin -pin_name $name -layer $layer -location [list [expr {$x + $offset}] $y] \
            -pin_size [list $length $width]
        incr index
    }
}

# Pins along the south edge, from x_start by step, alternating layers.
proc pins_on_south {names x_start step layers} {
    set length 0.6
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [track_of $layer [expr {$x_start + $index * $step}]] x width
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2.0}]] \
            -pin_size [list $width $length]
        incr index
    }
}

# ---------------------------------------------------------------------------
# Keys: notch west edge, lower half
# ---------------------------------------------------------------------------

# Pipeline 1 takes the lower part, nearer the south leg, and pipeline 0 the
# upper part. Lanes are 104-bit tuples and 16-bit tags, so the bits of lane i
# are picked out of each bus by index.
set key_pitch 0.26
set key_top   [expr {$notch_y + ($height - $notch_y) / 2.0}]

proc lane_bits {bus lane width} {
    set names {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# The derivative has lane 0 alone, above key_ready.
set lanes [llength [port_bits key_valid*]]
set keys  {}
for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} {
    if {$lane == 0} {
        set keys [concat $keys [port_bits key_ready]]
    }
    set keys [concat $keys [list "key_valid\[$lane\]"] [lane_bits key_tag $lane 16] [lane_bits key_tuple $lane 104]]
}
set key_start [expr {$notch_y + 2.0}]
if {$key_start + [llength $keys] * $key_pitch > $key_top} {
    error "pins.tcl: key pins run past the lower half of the notch edge"
}
pins_on_vertical $keys $notch_x west $key_start $key_pitch {M4 M6}

# ---------------------------------------------------------------------------
# Clock, reset and results: south edge, middle
# ---------------------------------------------------------------------------

lassign [track_of M7 $middle] x width
place_pin -pin_name clk_core   -layer M7 -location [list $x 0.3] -pin_size [list $width 0.6]
lassign [track_of M5 [expr {$middle + 1.2}]] x width
place_pin -pin_name rst_core_n -layer M5 -location [list $x 0.3] -pin_size [list $width 0.6]

set result_pitch 0.24
set results0 [concat [lane_bits res_valid 0 1] [lane_bits res_hit 0 1] [lane_bits res_tag 0 16] \
                     [lane_bits res_index 0 10] [lane_bits res_action 0 32]]
pins_on_south [lreverse $results0] [expr {$middle - 3.0 - [llength $results0] * $result_pitch}] $result_pitch {M5 M7}
if {$lanes > 1} {
    set results1 [concat [lane_bits res_valid 1 1] [lane_bits res_hit 1 1] [lane_bits res_tag 1 16] \
                         [lane_bits res_index 1 10] [lane_bits res_action 1 32]]
    pins_on_south $results1 [expr {$middle + 3.0}] $result_pitch {M5 M7}
}

# ---------------------------------------------------------------------------
# Fabric clock, AHB, interrupt and scan: west edge, middle, on M6
# ---------------------------------------------------------------------------

# M6 crosses over the west macro column, whose obstructions stop at M4.
set west_pitch 0.384
set fabric [concat [port_bits {clk_fabric rst_fabric_n}] \
                   [port_bits {ahb_hsel ahb_hwrite ahb_htrans* ahb_hsize* ahb_hready ahb_haddr*}] \
                   [port_bits ahb_hwdata*] \
                   [port_bits {ahb_hreadyout ahb_hresp upd_irq}] [port_bits ahb_hrdata*] \
                   [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set west_start [expr {$height / 2.0 - [llength $fabric] * $west_pitch / 2.0}]
pins_on_vertical $fabric 0.0 east $west_start $west_pitch {M6}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins.tcl: port [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "pins.tcl: $unplaced ports left unplaced"
}
puts "pins.tcl: [llength [$block getBTerms]] ports placed"
