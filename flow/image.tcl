# ---------------------------------------------------------------------------
# image.tcl : picture of the placed layout
# ---------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, without the supply wires
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE_FILE)
