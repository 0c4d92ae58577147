# ---------------------------------------------------------------------------
# integration_route.tcl : the small top placed and routed on the LEF abstract
# ---------------------------------------------------------------------------

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_lef $::env(TOP_SLICE_LEF)
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
read_liberty $::env(TOP_SLICE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design cls_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slice [$block findInst u_slice]
set slice_master [$slice getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# ===========================================================================
# Floorplan
# ===========================================================================

# The slice sits at an origin that is a whole number of every layer's track
# pitch and of the row height (8.64 um), so that its pins stay on the top's
# tracks. The margins hold the stand-ins of the fabric and the queue manager.
set origin 17.28
set margin 17.28
set die_width  [expr {$origin + $slice_width + $margin}]
set die_height [expr {$origin + $slice_height + $margin / 2.0}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

place_inst -name u_slice -origin [list $origin $origin] -orientation R0 -status FIRM

# A blockage one micron wider than the slice keeps the placed stand-ins'
# M1 rails off its edge
set slice_box [$slice getBBox]
odb::dbBlockage_create $block [expr {[$slice_box xMin] - $dbu}] [expr {[$slice_box yMin] - $dbu}] \
    [expr {[$slice_box xMax] + $dbu}] [expr {[$slice_box yMax] + $dbu}]

# Clock ports on the die's edge: those of the slice in line with its clock
# pins, and those of the stand-ins beside their groups
set tech [[ord::get_db] getTech]
proc edge_pin {name layer edge position} {
    global tech dbu die_width die_height block
    set layer_object [$tech findLayer $layer]
    set width [expr {[$layer_object getWidth] / double($dbu)}]
    set grid [$block findTrackGrid $layer_object]
    if {$edge eq "west"} {
        lassign [$grid getGridPatternY 0] start count step
    } else {
        lassign [$grid getGridPatternX 0] start count step
    }
    set position [expr {($start + round(($position * $dbu - $start) / double($step)) * $step) / double($dbu)}]
    switch $edge {
        south {place_pin -pin_name $name -layer $layer -location [list $position 0.3] -pin_size [list $width 0.6]}
        north {place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_height - 0.3}]] \
                   -pin_size [list $width 0.6]}
        west  {place_pin -pin_name $name -layer $layer -location [list 0.3 $position] -pin_size [list 0.6 $width]}
    }
}
proc pin_centre {inst pin axis} {
    global dbu
    set box [[$inst findITerm $pin] getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set core_x   [pin_centre $slice clk_core x]
set fabric_y [pin_centre $slice clk_fabric y]
set scan_y   [pin_centre $slice scan_en y]
edge_pin clk_core        M7 south $core_x
edge_pin clk_core_queue  M7 south [expr {$core_x + 30.72}]
edge_pin clk_core_parser M7 north [expr {$origin + $slice_width * 0.75}]
edge_pin clk_core_scan   M6 west  $scan_y
edge_pin clk_fabric      M6 west  $fabric_y
edge_pin clk_fabric_ahb  M6 west  [expr {$fabric_y + 30.72}]

# ===========================================================================
# Placement
# ===========================================================================

# The parser's stand-ins are put in the notch by hand, because the placer
# takes the macro's whole box as taken, and check_placement reports them as
# overlaps for the same reason. Each snaps to the row and site under its
# place.
set rows [$block getRows]
set in [open $::env(TOP_NOTCH_PLACES)]
set notch_cells 0
foreach line [split [read $in] "\n"] {
    if {[llength $line] != 3} {
        continue
    }
    lassign $line name x y
    set x [expr {$x + $origin}]
    set y [expr {$y + $origin}]
    foreach row $rows {
        set box [$row getBBox]
        if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
            set site [expr {[[$row getSite] getWidth] / double($dbu)}]
            set snapped_x [expr {round($x / $site) * $site}]
            place_inst -name $name -location [list $snapped_x [expr {[$box yMin] / double($dbu)}]] \
                -orientation [$row getOrient] -status FIRM
            incr notch_cells
            break
        }
    }
}
close $in
puts "integration_route: $notch_cells stand-ins placed in the notch"

set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -density 0.5 -skip_io
detailed_placement

# ===========================================================================
# Routing
# ===========================================================================

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(TOP_CONGESTION_REPORT)
detailed_route -output_drc $::env(TOP_DRC_REPORT) -droute_end_iter 24

set violations 0
if {[file exists $::env(TOP_DRC_REPORT)]} {
    set in [open $::env(TOP_DRC_REPORT)]
    set violations [regexp -all -line {^\s*violation type} [read $in]]
    close $in
}

# Every net at the slice's pins must carry wire
set unrouted {}
foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

set wiring_faults 0
source $::env(WIRING_CHECK_TCL)
drt::check_drc -output_file $::env(TOP_DRC_REPORT).cells

write_def $::env(TOP_DEF)
puts "integration_route: die [format %.2f $die_width] x [format %.2f $die_height] um, slice at $origin $origin"
puts "integration_route: router violations $violations"
puts "integration_route: slice nets without wire [llength $unrouted] [lrange $unrouted 0 9]"
puts "integration_route: wiring faults $wiring_faults"
puts "integration_route: done"
