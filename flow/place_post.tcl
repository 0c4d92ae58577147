# ---------------------------------------------------------------------------
# place_post.tcl : scan chains, port buffers and spares after global placement
# ---------------------------------------------------------------------------

# The key stage regions only guide global placement, so they go before
# legalization. Kept, they barred every other cell from the channel in
# detailed placement and the clock tree, and the flops in it hung on long
# leaf wires (run final-22a: 96 ps of slew at a register, 60.2 ps of skew).
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Chains are stitched by location, so they wait for the cells' places.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}

# The scan_out gates of the chains drive their ports directly.
source [file join [file dirname [info script]] port_buffers.tcl]
puts "place_post.tcl: [buffer_bare_ports BUFx4_ASAP7_75t_R] ports given a buffer"

# Spares come after the chains, so that no spare flop joins one.
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement

