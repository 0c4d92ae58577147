# ---------------------------------------------------------------------------
# outline.tcl : L outline derived from the synthesized area
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization counts cells and macros over the L, whose notch is a quarter
# of a 1.5:1 box. Sizes snap up to 8 rows (2.16 um) in y, and x follows.
set utilization 0.63
set l_area   [expr {($cell_area + $macro_area) / $utilization}]
set box_area [expr {$l_area / 0.75}]
set height   [expr {ceil(sqrt($box_area / 1.5) / 2.16) * 2.16}]
set width    [expr {1.5 * $height}]
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: L %.1f um2 at %.0f%%, box %.2f x %.2f um, notch %.2f x %.2f um" \
    $l_area [expr {100 * $utilization}] $width $height [expr {$width / 2}] [expr {$height / 2}]]
puts "outline: done"
