# ---------------------------------------------------------------------------
# eco_load.tcl : patched DEF into the database of the final stage
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_route.def

# The spares that the patch leaves free and every tie cell keep the
# dont_touch of the release, which the DEF does not carry. Flops never had
# it.
source $::env(ECO_EDITS)
set used [dict create]
foreach entry $eco_instances {
    dict set used [lindex $entry 0] 1
}
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [regexp {^spare_[a-z0-9]+_flop_[0-9]+$} $name] || [dict exists $used $name]} {
        continue
    }
    $inst setDoNotTouch 1
    incr kept
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_load: $kept free spares kept dont_touch"
puts "eco_load: done"
