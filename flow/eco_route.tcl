# ---------------------------------------------------------------------------
# eco_route.tcl : metal-only patch routed beside frozen wiring
# ---------------------------------------------------------------------------

# Runs on a scratch copy of the release database. Every net that the patch
# leaves alone is turned into special wiring with exactly its shapes, so
# that the router can neither move nor reroute it, and only the nets whose
# pins change are routed. eco_splice.py takes their wiring from the DEF
# written here into the release DEF.

read_db $::env(ECO_BASE_ODB)
source $::env(ECO_EDITS)

set block [ord::get_db_block]

# ===========================================================================
# Connections
# ===========================================================================

set touched [dict create]
set pins 0
foreach entry $eco_instances {
    lassign $entry name master_name pin_name net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_route: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        error "eco_route: $name is [[$inst getMaster] getName], the patch has $master_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_route: $name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {[lsearch -exact $eco_new_nets $net_name] < 0} {
            error "eco_route: $net_name is neither in the layout nor a new net of the patch"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} {
        continue
    }
    if {$old ne "NULL" && ([$old isSpecial] || [$old getSigType] in {POWER GROUND CLOCK})} {
        error "eco_route: $name/$pin_name leaves [$old getName], a supply or clock net"
    }

    # Spares and their tie nets are dont_touch in the release database
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
    incr pins
}
foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco_route: %d pins moved, %d nets to route" $pins [dict size $touched]]

# ===========================================================================
# Frozen wiring
# ===========================================================================

# Vias keep their own definition and origin, taken from the shape's box
# less the via's box.
set shape  [odb::dbShape]
set frozen 0
set boxes  0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [list]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set box [$shape getBox]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            lappend shapes [list via $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        if {[lindex $item 0] eq "rect"} {
            lassign $item kind layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        } else {
            lassign $item kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        }
        incr boxes
    }
    $net setSpecial
    incr frozen
}
puts [format "eco_route: %d nets frozen as %d special shapes" $frozen $boxes]

# ===========================================================================
# Routing
# ===========================================================================

# M6 and M7 stay as the release has them, so the patch needs the fewest
# masks. The grid's M8 and M9 are special wiring already.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
puts "eco_route: done"
