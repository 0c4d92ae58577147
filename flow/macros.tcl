# ---------------------------------------------------------------------------
# macros.tcl : SRAM columns of both pipelines, found by query
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The core is the L. Its inner corner is the one vertex on no side of the box.
set core   [$block getCoreArea]
set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right  [expr {[$core xMax] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]
foreach {x y} $::env(CORE_AREA) {
    if {$x != $left && $x != $right && $y != $bottom && $y != $top} {
        set notch_x $x
        set notch_y $y
    }
}
set die_middle [expr {[[$block getDieArea] xMax] / double($dbu) / 2.0}]

# ---------------------------------------------------------------------------
# Macro sizes and spacing
# ---------------------------------------------------------------------------

set column_width 16.72
set action_width 8.36
set bucket_height 84.0
set node_height 42.0
set west_channel 13.0
set window_half 20.0

# ---------------------------------------------------------------------------
# Find the SRAMs
# ---------------------------------------------------------------------------

# Every SRAM is sorted by pipeline and kind. Within a kind, names sort in
# dictionary order, which puts node levels, banks and bucket slices in order.
proc macro_groups {block} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        switch -- $master {
            fakeram_256x64  { set kind node }
            fakeram_256x128 { set kind bucket }
            fakeram7_256x32 { set kind action }
            default         { continue }
        }
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {pipe[^0-9]*([0-9]+)} $name -> pipe]} {
            error "macros.tcl: no pipeline index in $name"
        }
        dict lappend groups $pipe,$kind [list $name $inst]
    }
    return $groups
}

# The slice has two pipelines and the derivative one.
set level $::env(DESIGN_NAME)
switch -- $level {
    cls_slice    { set pipes {0 1} }
    cls_slice_p1 { set pipes {0} }
    default      { error "macros.tcl: no SRAM arrangement for $level" }
}

set groups [macro_groups $block]
if {[lsort -unique [lmap key [dict keys $groups] {lindex [split $key ,] 0}]] ne $pipes} {
    error "macros.tcl: SRAMs of pipelines [dict keys $groups] found, $level has pipelines $pipes"
}
set expected {node 8 bucket 10 action 4}
foreach pipe $pipes {
    foreach {kind count} $expected {
        if {![dict exists $groups $pipe,$kind]} {
            error "macros.tcl: no $kind SRAMs found for pipeline $pipe"
        }
        set members [lsort -dictionary -index 0 [dict get $groups $pipe,$kind]]
        if {[llength $members] != $count} {
            error "macros.tcl: pipeline $pipe has [llength $members] $kind SRAMs, expected $count"
        }
        set sram($pipe,$kind) [lmap member $members {lindex $member 1}]
    }
}

# ---------------------------------------------------------------------------
# Placement procedures
# ---------------------------------------------------------------------------

# A stack fills a column from its anchor edge. The placer snaps each macro
# up to an M4 track, so a stack that hangs from an edge starts one track
# pitch below it to stay inside the core. Macros in a stack stand 1.08 um
# apart, because the M4 supply stripes along their short edges break the
# wide-metal spacing where two macros abut.
set ::stack_gap 1.08

proc place_stack {insts x y orientation direction {gap {}}} {
    if {$gap eq {}} {
        set gap $::stack_gap
    }
    if {$direction eq "down"} {
        set y [expr {$y - 0.048}]
    }
    foreach inst $insts {
        set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$direction eq "down"} {
            set y [expr {$y - $height}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        if {$direction eq "up"} {
            set y [expr {$y + $height + $gap}]
        } else {
            set y [expr {$y - $gap}]
        }
    }
}

set window_west [expr {$die_middle - $window_half}]
set window_east [expr {$die_middle + $window_half}]

# ===========================================================================
# Derivative: one pipeline
# ===========================================================================

# The west leg holds the ten buckets in five columns, MY | R0 MY | R0 MY,
# one hanging from the north edge and one standing on the south edge in
# each, with a band of rows between them across the whole leg. The last
# column faces its pins east to the match logic beside the south window
# and the notch. Buckets follow the write shift in a serpentine, so that
# each pair of neighbours stands in one column or across one channel.
#
# East of the window stand the four actions, two columns back to back with
# their pins facing the window and the first channel, and then the node
# levels in data-flow order from the key pins eastwards, two SRAMs a
# column, the last column facing a channel at the east edge.
if {$level eq "cls_slice_p1"} {
    set x1 $left
    set x2 [expr {$x1 + $column_width + $west_channel}]
    set x3 [expr {$x2 + $column_width}]
    set x4 [expr {$x3 + $column_width + $west_channel}]
    set x5 [expr {$x4 + $column_width}]
    if {$x5 + $column_width + 10.0 > $window_west} {
        error "macros.tcl: the bucket columns leave no 10 um channel west of the window"
    }

    set columns [list $x1 MY $x2 R0 $x3 MY $x4 R0 $x5 MY]
    set column 0
    foreach {x orientation} $columns {
        set first  [lindex $sram(0,bucket) [expr {2 * $column}]]
        set second [lindex $sram(0,bucket) [expr {2 * $column + 1}]]
        if {$column % 2 == 0} {
            place_stack $first  $x $top    $orientation down
            place_stack $second $x $bottom $orientation up
        } else {
            place_stack $first  $x $bottom $orientation up
            place_stack $second $x $top    $orientation down
        }
        incr column
    }

    # The south leg's upper SRAMs hang from the notch and the lower ones
    # stand on the south edge, which leaves a band of rows through the leg.
    place_stack [lindex $sram(0,action) 0] $window_east $notch_y R0 down
    place_stack [lindex $sram(0,action) 1] $window_east $bottom  R0 up
    place_stack [lindex $sram(0,action) 2] [expr {$window_east + $action_width}] $notch_y MY down
    place_stack [lindex $sram(0,action) 3] [expr {$window_east + $action_width}] $bottom  MY up

    # Channels of 13 um between pin edges and what is left at the east edge,
    # which only the last column's pins face.
    set first_x [expr {$window_east + 2 * $action_width}]
    set east_channel [expr {$right - $first_x - 4 * $column_width - 2 * $west_channel}]
    if {$east_channel < 10.0} {
        error "macros.tcl: the east edge channel of $east_channel um is under 10 um"
    }
    set x [expr {$first_x + $west_channel}]
    foreach {orientation upper lower} {R0 0 1 MY 2 3 R0 4 5 MY 6 7} {
        place_stack [lindex $sram(0,node) $upper] $x $notch_y $orientation down
        place_stack [lindex $sram(0,node) $lower] $x $bottom  $orientation up
        set x [expr {$x + $column_width}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $west_channel}]
        }
    }
    puts [format "south leg channels %.2f um, east edge channel %.2f um" $west_channel $east_channel]
}

# ===========================================================================
# Slice: two pipelines
# ===========================================================================

if {$level eq "cls_slice"} {

    # West leg: both pipelines' buckets

    # Seven full-height columns, MY | R0 MY | R0 MY | R0 MY, so that every pin
    # edge faces a channel or, for the last column, the key logic. Each column
    # has three bucket slots: two hang from the north edge and one stands on the
    # south edge, and the rows between them run across the whole leg.
    #
    # The south leg is one bucket high, so ten buckets of one pipeline cannot
    # stand together on either side of the window there. Both pipelines' buckets
    # therefore fill the west leg, each as one group around its own channels.
    # Pipeline 0 keeps the north-west block of columns W1 to W5. Pipeline 1
    # takes the full columns W6 and W7 beside the key logic and the bottom slots
    # of W2 to W5, in the order of the bucket write shift.
    set x1 $left
    set x2 [expr {$x1 + $column_width + $west_channel}]
    set x3 [expr {$x2 + $column_width}]
    set x4 [expr {$x3 + $column_width + $west_channel}]
    set x5 [expr {$x4 + $column_width}]
    set x6 [expr {$x5 + $column_width + $west_channel}]
    set x7 [expr {$x6 + $column_width}]

    place_stack [lrange $sram(0,bucket) 0 1] $x1 $top    MY down
    place_stack [lrange $sram(0,bucket) 2 3] $x2 $top    R0 down
    place_stack [lrange $sram(0,bucket) 4 5] $x3 $top    MY down
    place_stack [lrange $sram(0,bucket) 6 7] $x4 $top    R0 down
    place_stack [lrange $sram(0,bucket) 8 9] $x5 $top    MY down

    place_stack [lindex $sram(1,bucket) 0] $x2 $bottom R0 up
    place_stack [lindex $sram(1,bucket) 1] $x3 $bottom MY up
    place_stack [lindex $sram(1,bucket) 2] $x4 $bottom R0 up
    place_stack [lindex $sram(1,bucket) 3] $x5 $bottom MY up
    place_stack [lindex $sram(1,bucket) 4] $x6 $bottom R0 up
    place_stack [lindex $sram(1,bucket) 5] $x7 $bottom MY up
    place_stack [list [lindex $sram(1,bucket) 7] [lindex $sram(1,bucket) 6]] $x7 $top MY down
    place_stack [lrange $sram(1,bucket) 8 9] $x6 $top R0 down

    # Action SRAMs beside the south window

    # Pipeline 0's four actions would make a wall 168 um high beside the window,
    # which every wire between the south-west quarter and the window then has
    # to cross on M6. Two stand on the south edge and two hang from the north
    # edge, so the rows between them stay open on every layer.
    place_stack [lrange $sram(0,action) 0 1] [expr {$window_west - $action_width}] $bottom MY up
    place_stack [lrange $sram(0,action) 2 3] [expr {$window_west - $action_width}] $top    MY down

    # The south leg's SRAMs that hang from the notch stand 0.54 um apart, so
    # that two rows pass between them and those on the south edge through the
    # whole leg. Their rails join the leg's channels and SRAM columns to the rest
    # of the grid (flow/tapcell.tcl). Without them, the grid east of the window
    # fell into ten parts (run final-15, PSM-0069). At 0.81 um the rows kept no
    # more than one row, which the row cut removed.
    set south_gap 0.54

    # Pipeline 1's actions stand two high and back to back, pins out, hanging
    # from the notch, so that the rows under them join the window to the first
    # channel of the south leg.
    place_stack [lrange $sram(1,action) 0 1] $window_east $notch_y R0 down $south_gap
    place_stack [lrange $sram(1,action) 2 3] [expr {$window_east + $action_width}] $notch_y MY down $south_gap

    # South leg: node levels of both pipelines

    # Six columns east of the actions, R0 MY | R0 MY | R0 MY, with the four
    # channels spread evenly up to the east edge, in data-flow order from the
    # key pins eastwards. Pipeline 0 hangs from the notch two high in the first
    # four columns, and pipeline 1 stands on the south edge, with the second
    # banks of its levels 4 and 5 hanging from the notch in the last two. The
    # middle slots of the last pair open a band of rows between the two east
    # channels.
    set first_x [expr {$window_east + 2 * $action_width}]
    set south_channel [expr {($right - $first_x - 6 * $column_width) / 4.0}]
    if {$south_channel < 10.0} {
        error "macros.tcl: south leg channels of $south_channel um are under 10 um"
    }
    set orientations {R0 MY R0 MY R0 MY}
    set upper {{0 0 1} {0 2 3} {0 4 5} {0 6 7} {1 5} {1 7}}
    set lower {{1 0} {1 1} {1 2} {1 3} {1 4} {1 6}}
    set x [expr {$first_x + $south_channel}]
    for {set column 0} {$column < 6} {incr column} {
        set orientation [lindex $orientations $column]
        set members [lassign [lindex $upper $column] pipe]
        place_stack [lmap index $members {lindex $sram($pipe,node) $index}] $x $notch_y $orientation down $south_gap
        set members [lassign [lindex $lower $column] pipe]
        place_stack [lmap index $members {lindex $sram($pipe,node) $index}] $x $bottom $orientation up
        set x [expr {$x + $column_width}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $south_channel}]
        }
    }
    puts [format "south leg channel %.2f um" $south_channel]
}

# ---------------------------------------------------------------------------
# Fix and report
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-60s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
