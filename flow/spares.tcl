# ---------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only changes
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Clusters and mix
# ===========================================================================

# Each cluster sits at the centre of its group's registers, found by
# instance name. The walk clusters take a pipeline's control registers
# without its datapath, the bucket clusters its bucket and match stage.
set pipe_datapath {\.(key_q|tag_q|ret_data|u_bucket|u_match|u_root\.root_node)|\.(index0|index1|mask0|mask1|shift1|base|pointer)\[}
set pipes {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_pipe\\?\[([0-9]+)\\?\]} [$inst getName] -> pipe] && [lsearch -exact $pipes $pipe] < 0} {
        lappend pipes $pipe
    }
}
set pipes [lsort -integer $pipes]
set clusters [list merge {^u_merge\.} {} clk_core]
foreach pipe $pipes {
    lappend clusters pipe$pipe "^gen_pipe\\\[$pipe\\\]\\.u_pipe\\." $pipe_datapath clk_core
}
foreach pipe $pipes {
    lappend clusters bucket$pipe "^gen_pipe\\\[$pipe\\\]\\.u_pipe\\.(u_bucket|u_match)\\." {} clk_core
}
lappend clusters update {^u_update\.} {} clk_core ahb {^u_ahb\.} {} clk_fabric

# The kit has no mux cell, so AO22 with a spare inverter on the select
# stands in for a 2:1 mux. Widest cells go first, while the free runs near
# the centre are still long.
set mix {
    flop  SDFHx1_ASAP7_75t_R  12
    xor2  XOR2x1_ASAP7_75t_R   2
    xnor2 XNOR2x1_ASAP7_75t_R  2
    nand3 NAND3x1_ASAP7_75t_R  2
    nor3  NOR3x1_ASAP7_75t_R   2
    aoi22 AOI22x1_ASAP7_75t_R  3
    oai22 OAI22x1_ASAP7_75t_R  3
    mux   AO22x1_ASAP7_75t_R   4
    aoi21 AOI21x1_ASAP7_75t_R  3
    oai21 OAI21x1_ASAP7_75t_R  3
    nand2 NAND2x1_ASAP7_75t_R  6
    nor2  NOR2x1_ASAP7_75t_R   6
    buf4  BUFx4_ASAP7_75t_R    2
    buf2  BUFx2_ASAP7_75t_R    4
    inv2  INVx2_ASAP7_75t_R    2
    inv1  INVx1_ASAP7_75t_R    4
}
set tie_master_name TIELOx1_ASAP7_75t_R
set tie_port        L

# Every master must be one that layout may use.
set masters [dict create]
foreach {kind name count} $mix {
    dict set masters $kind $name
}
dict set masters tie $tie_master_name
dict for {kind name} $masters {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares.tcl: no LEF master $name"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            error "spares.tcl: $name is barred by $pattern"
        }
    }
}

# ===========================================================================
# Rows
# ===========================================================================

# Free sites are read off the global placement, before legalization. Rows
# are indexed by height so that a cell finds the rows it covers directly.
set row_height ""
set row_base   ""
foreach row [$block getRows] {
    set height [[$row getSite] getHeight]
    lassign [$row getOrigin] x y
    if {$row_height eq ""} {
        set row_height $height
        set row_base   $y
    } elseif {$height != $row_height} {
        error "spares.tcl: rows of two heights, [$row getName]"
    }
    set row_base [expr {min($row_base, $y)}]
}
set rows_by_index [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows_by_index [expr {($y - $row_base) / $row_height}] $row
}

# Sites in use by a box, as {row index, first site, end site} for each row
# segment that it touches.
proc spare_row_spans {rows_by_index row_base row_height xlo ylo xhi yhi} {
    set spans [list]
    set first [expr {int(floor(double($ylo - $row_base) / $row_height))}]
    set last  [expr {int(floor(double($yhi - 1 - $row_base) / $row_height))}]
    for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $rows_by_index $index]} {
            continue
        }
        foreach row [dict get $rows_by_index $index] {
            lassign [$row getOrigin] x y
            set pitch [$row getSpacing]
            set count [$row getSiteCount]
            set start [expr {max(0, int(floor(double($xlo - $x) / $pitch)))}]
            set end   [expr {min($count, int(ceil(double($xhi - $x) / $pitch)))}]
            if {$start < $end} {
                lappend spans [list $row $start $end]
            }
        }
    }
    return $spans
}

# ===========================================================================
# Clocks and cell sizes
# ===========================================================================

set clock_nets [dict create]
foreach clock {clk_core clk_fabric} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spares.tcl: no net on port $clock"
    }
    dict set clock_nets $clock [$port getNet]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_master [$db findMaster $tie_master_name]
set tie_sites  [expr {[$tie_master getWidth] / $site_width}]

# A spare and its tie take a run of free sites with one free site at each
# end. Each placed pair then keeps its own width free on either side from
# other spares, so that a cluster takes at most a third of the space
# around it and legalization has room left for repair's buffers.
set gap    1
set search [expr {round(30.0 * $dbu)}]

set reserved [list]
set created  0
set area     0.0

foreach {cluster include exclude clock} $clusters {

    # -----------------------------------------------------------------------
    # Centre of the group
    # -----------------------------------------------------------------------

    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $include $name] || ($exclude ne "" && [regexp $exclude $name])} {
            continue
        }
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr members
    }
    if {$members == 0} {
        error "spares.tcl: no placed cell matches the $cluster group"
    }
    set centre_x [expr {round($sum_x / $members)}]
    set centre_y [expr {round($sum_y / $members)}]

    # -----------------------------------------------------------------------
    # Free runs near the centre
    # -----------------------------------------------------------------------

    set window_xlo [expr {$centre_x - $search}]
    set window_ylo [expr {$centre_y - $search}]
    set window_xhi [expr {$centre_x + $search}]
    set window_yhi [expr {$centre_y + $search}]

    set used [dict create]
    foreach span [spare_row_spans $rows_by_index $row_base $row_height $window_xlo $window_ylo $window_xhi $window_yhi] {
        lassign $span row start end
        dict set used $row [list [list 0 $start] [list $end [$row getSiteCount]]]
    }
    if {[dict size $used] == 0} {
        error "spares.tcl: no rows within [expr {$search / $dbu}] um of the $cluster centre"
    }

    set boxes $reserved
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $window_xlo && [$box xMin] < $window_xhi
            && [$box yMax] > $window_ylo && [$box yMin] < $window_yhi} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        foreach span [spare_row_spans $rows_by_index $row_base $row_height {*}$box] {
            lassign $span row start end
            if {[dict exists $used $row]} {
                dict lappend used $row [list $start $end]
            }
        }
    }

    set free [dict create]
    set row_order [list]
    dict for {row spans} $used {
        set edge 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$start > $edge} {
                dict lappend free $row [list $edge $start]
            }
            set edge [expr {max($edge, $end)}]
        }
        lassign [$row getOrigin] row_x row_y
        lappend row_order [list [expr {abs($row_y + $row_height / 2.0 - $centre_y)}] $row]
    }
    set row_order [lsort -real -index 0 $row_order]

    # -----------------------------------------------------------------------
    # Spares, each with its own tie cell
    # -----------------------------------------------------------------------

    set clock_net [dict get $clock_nets $clock]
    set cluster_area 0.0
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        set need   [expr {[$master getWidth] / $site_width + $tie_sites}]
        for {set number 0} {$number < $count} {incr number} {
            set name spare_${cluster}_${kind}_$number

            # Nearest run that fits, searched outwards row by row
            set best ""
            foreach entry $row_order {
                lassign $entry row_distance row
                if {$best ne "" && $row_distance >= [lindex $best 0]} {
                    break
                }
                if {![dict exists $free $row]} {
                    continue
                }
                set runs [dict get $free $row]
                lassign [$row getOrigin] row_x row_y
                set pitch [$row getSpacing]
                set target [expr {round(double($centre_x - $row_x) / $pitch - $need / 2.0)}]
                set index 0
                foreach run $runs {
                    lassign $run start end
                    if {$end - $start >= $need + 2 * $gap} {
                        set site [expr {min(max($target, $start + $gap), $end - $need - $gap)}]
                        set distance [expr {abs($row_x + ($site + $need / 2.0) * $pitch - $centre_x)
                                            + abs($row_y + $row_height / 2.0 - $centre_y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $row $index $site]
                        }
                    }
                    incr index
                }
            }
            if {$best eq ""} {
                error "spares.tcl: no free run for $name within [expr {$search / $dbu}] um of the $cluster centre"
            }
            lassign $best distance row index site

            # The pair's sites and its keep-off leave the run.
            lassign [lindex [dict get $free $row] $index] start end
            set keep_start [expr {max($start, $site - $need)}]
            set keep_end   [expr {min($end, $site + 2 * $need)}]
            set runs [lreplace [dict get $free $row] $index $index]
            if {$keep_end < $end} {
                set runs [linsert $runs $index [list $keep_end $end]]
            }
            if {$start < $keep_start} {
                set runs [linsert $runs $index [list $start $keep_start]]
            }
            dict set free $row $runs
            lassign [$row getOrigin] row_x row_y
            set pitch [$row getSpacing]
            lappend reserved [list [expr {$row_x + $keep_start * $pitch}] $row_y \
                                   [expr {$row_x + $keep_end * $pitch}] [expr {$row_y + $row_height}]]

            # Tie first, then the spare
            set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
            set spare [odb::dbInst_create $block $master $name]
            set x [expr {$row_x + $site * $pitch}]
            foreach inst [list $tie $spare] {
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [[$inst getMaster] getWidth]}]
            }

            set low [odb::dbNet_create $block ${name}_low]
            [$tie findITerm $tie_port] connect $low
            foreach iterm [$spare getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }

            # Flops stay free of dont_touch, which stops the tree builder
            # at their clock pins (ODB-0370). Nothing drives their data, so
            # repair leaves them alone.
            $tie setDoNotTouch 1
            $low setDoNotTouch 1
            if {$kind ne "flop"} {
                $spare setDoNotTouch 1
            }

            foreach inst [list $tie $spare] {
                set master_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
                set cluster_area [expr {$cluster_area + $master_area}]
            }
            incr created
        }
    }
    set area [expr {$area + $cluster_area}]
    puts [format "spares.tcl: %-8s centre %7.2f %7.2f of %5d cells, %.2f um2 on %s" $cluster \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $members $cluster_area $clock]
}

global_connect
puts [format "spares.tcl: %d spares with their tie cells, %.2f um2" $created $area]
