# ---------------------------------------------------------------------------
# tapcell.tcl : well taps and row ends around the SRAM columns
# ---------------------------------------------------------------------------

# Taps every 25 um keep every cell within 12.5 um of one, well inside the
# 30 um rule. Rows stop 2 um from each macro's long edges and 0.54 um from
# its short ones, which carry no signal pins.
cut_rows -halo_width_x 2 -halo_width_y 0.54

set block [ord::get_db_block]
set kept [list]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend kept [list [$row getName] [$row getSite] [$row getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 0.54

# ---------------------------------------------------------------------------
# Supply rows between stacked SRAMs
# ---------------------------------------------------------------------------

# The tap step drops rows that lie in a strip of a few rows between two
# SRAMs of one column. The south leg's columns hold three SRAMs with two
# rows between the lower two, and their rails are the only link between the
# leg's channels (doc/floorplan.rst, section 5). Such rows are put back for
# their rails alone, under a placement blockage, since they hold no tap.
#
# The grid then gives the long rails of these rows no M1 to M2 vias, and in
# run final-17 the cells on them and on the rows either side, in the
# channels and the window, dropped 19.8 mV on VDD and 21.3 mV on VSS, over
# the limit of 18.9 mV. A soft blockage therefore keeps global placement off
# those rows along the whole of the original row, one row beyond on each
# side. It is soft because taps stand in the channels' part of these rows,
# which the detailed placer counts as misplaced under a hard one.
set restored 0
foreach entry $kept {
    lassign $entry name site orient x0 y0 x1 y1
    set covered 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            set covered 1
            break
        }
    }
    if {$covered} {
        continue
    }
    set height [expr {$y1 - $y0}]
    set blockage [odb::dbBlockage_create $block $x0 [expr {$y0 - $height}] $x1 [expr {$y1 + $height}]]
    $blockage setSoft

    # Parts of the row that the tap step kept are left as they are, and
    # only the gaps between them are restored.
    set gaps [list [list $x0 $x1]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set next [list]
        foreach gap $gaps {
            lassign $gap gx0 gx1
            if {[$box xMax] <= $gx0 || [$box xMin] >= $gx1} {
                lappend next $gap
                continue
            }
            if {[$box xMin] > $gx0} {
                lappend next [list $gx0 [$box xMin]]
            }
            if {[$box xMax] < $gx1} {
                lappend next [list [$box xMax] $gx1]
            }
        }
        set gaps $next
    }

    set site_width [$site getWidth]
    set part 0
    foreach gap $gaps {
        lassign $gap gx0 gx1
        set sites [expr {($gx1 - $gx0) / $site_width}]
        if {$sites < 1} {
            continue
        }
        odb::dbRow_create $block "${name}_supply_$part" $site $gx0 $y0 $orient HORIZONTAL $sites $site_width
        odb::dbBlockage_create $block $gx0 $y0 [expr {$gx0 + $sites * $site_width}] $y1
        incr part
        incr restored
    }
}
puts "tapcell.tcl: $restored supply rows restored between stacked SRAMs"
