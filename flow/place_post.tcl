# ---------------------------------------------------------------------------
# place_post.tcl : scan stitching and floors after global placement
# ---------------------------------------------------------------------------

# Chains are stitched by location, so they wait for the cells' places.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
    estimate_parasitics -placement
}

# The channel floors of the south leg were partial blockages for global
# placement alone. The detailed placer would count the taps under them as
# misplaced, so they go before it runs.
set floors 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr floors
    }
}
puts "place_post.tcl: $floors channel floor blockages removed"
