# ---------------------------------------------------------------------------
# image.tcl : picture of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, without the supply wires
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE_FILE)
