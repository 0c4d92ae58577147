# ---------------------------------------------------------------------------
# image.tcl : picture of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, without the supply wires. A routed layout is
# drawn with its clock nets alone, since signal wires hide the cells.
set width   [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set signals [expr {[info exists ::env(IMAGE_SIGNALS)] ? $::env(IMAGE_SIGNALS) : "true"}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $signals] \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE_FILE)
