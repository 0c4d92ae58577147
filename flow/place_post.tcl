# ---------------------------------------------------------------------------
# place_post.tcl : scan stitching after global placement
# ---------------------------------------------------------------------------

# Chains are stitched by location, so they wait for the cells' places.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
    estimate_parasitics -placement
}
