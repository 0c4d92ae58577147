# ---------------------------------------------------------------------------
# place_regions.tcl : placement regions for key stages of the tree levels
# ---------------------------------------------------------------------------

# Each tree level's cut selects key bits by fields of the node that its SRAM
# has just read, which come late in the cycle, while the key stages have most
# of a cycle to spare. Left alone, global placement keeps pipeline 0's key
# stages by the key ports and the bucket, about 100 um from that pipeline's
# level SRAMs, and the node fields of levels 3 and 4 ran some 350 um there
# and back (run final-22, -21.8 ps after placement). The region below holds
# the key stages of those levels in the channel beside level 4's SRAM pins.
# It guides global placement only and is removed before legalization
# (flow/place_post.tcl).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bounding box of the SRAMs whose names (without escapes) match a regular
# expression, in database units.
proc sram_box {block pattern} {
    set box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        set b [$inst getBBox]
        set edges [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        if {$box eq {}} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                          [expr {min([lindex $box 1], [lindex $edges 1])}] \
                          [expr {max([lindex $box 2], [lindex $edges 2])}] \
                          [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {$box eq {}} {
        error "place_regions.tcl: no SRAM matches $pattern"
    }
    return $box
}

# name, pipeline, key stages, SRAMs to the west of the channel, SRAMs to its east
switch -- $::env(DESIGN_NAME) {
    cls_slice {
        set regions {
            p0_l34 0 {6 7 8}
                {^gen_pipe\[0\]\.u_pipe\.gen_level\[3\]\.}
                {^gen_pipe\[0\]\.u_pipe\.gen_level\[4\]\.}
        }
    }
    cls_slice_p1 {
        set regions {}
    }
    default {
        error "place_regions.tcl: no regions for $::env(DESIGN_NAME)"
    }
}

foreach {name pipe stages west east} $regions {
    set west_box [sram_box $block $west]
    set east_box [sram_box $block $east]
    # The channel between the two columns, over the height of the east one
    set xlo [lindex $west_box 2]
    set xhi [lindex $east_box 0]
    set ylo [lindex $east_box 1]
    set yhi [lindex $east_box 3]
    if {$xhi - $xlo < 5 * $dbu} {
        error "place_regions.tcl: no channel between $west and $east"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $xlo $ylo $xhi $yhi
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach stage $stages {
            if {[string first "gen_pipe\[$pipe\].u_pipe.key_q\[$stage\]\[" $inst_name] == 0} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members != 104 * [llength $stages]} {
        error "place_regions.tcl: $name found $members key flops, expected [expr {104 * [llength $stages]}]"
    }
    puts [format "place_regions.tcl: %s holds %d key flops of pipeline %d in %.2f %.2f %.2f %.2f" \
        $name $members $pipe [expr {$xlo / double($dbu)}] [expr {$ylo / double($dbu)}] \
        [expr {$xhi / double($dbu)}] [expr {$yhi / double($dbu)}]]
}
