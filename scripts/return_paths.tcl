# ---------------------------------------------------------------------------
# return_paths.tcl : worst paths from the last node level to the buckets
# ---------------------------------------------------------------------------

# Inputs from the environment: PATH_CORNER (SS or FF), PATH_SPEF, PATH_DEF
# and PATH_OUT.
set corner $::env(PATH_CORNER)
set root   [file normalize [file join [file dirname [info script]] ..]]
set asap7  $::env(FLOW_HOME)/platforms/asap7

# ===========================================================================
# Libraries and layout
# ===========================================================================

set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*] 0]
    }
}
foreach macro $macros {
    read_liberty $asap7/lib/NLDM/$macro.lib
}
read_lef $asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $asap7/lef/$macro.lef
}
read_def $::env(PATH_DEF)

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

# As in rc_timing.tcl, the SPEF is read before the constraints and again
# after their loads.
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
source $root/constraints/cls_slice_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATH_SPEF)

# ===========================================================================
# Paths
# ===========================================================================

# The walk's last leg in each pipeline: from the level 5 banks to the
# bucket unit's registers, and from its address registers to the bucket SRAMs
proc location {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set block [ord::get_db_block]
    set unit [$block getDefUnits]
    return [format "(%.1f, %.1f) um" [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
}

set out $::env(PATH_OUT)
file delete -force $out
set pipes {}
foreach cell [get_cells -hierarchical *u_bucket*u_macro] {
    lappend pipes [regsub {\.u_pipe.*} [get_full_name $cell] {}]
}
set pipes [lsort -unique $pipes]
foreach pipe $pipes {
    set level5 [get_cells "$pipe.u_pipe.gen_level\\\[5\\\].u_read.*u_macro"]
    set registers [get_pins "$pipe.u_pipe.u_bucket.*_q*/D"]
    set address [get_pins "$pipe.u_pipe.u_bucket.address_q*/CLK"]
    set buckets [get_cells "$pipe.u_pipe.u_bucket.gen_sram*.u_sram.u_macro"]
    foreach {name from to} [list level5_to_bucket_registers $level5 $registers \
                                 bucket_address_to_srams $address $buckets] {
        set arguments [list -path_delay max -group_path_count 1 -endpoint_path_count 1 -from $from -to $to]
        set path [lindex [sta::find_timing_paths {*}$arguments] 0]
        if {$path eq ""} {
            puts "return_paths: no path $name of $pipe"
            exit 1
        }
        set start [[[$path path] start_path] pin]
        set end [$path pin]
        set line [format "%s %s %s: slack %.1f ps, %s at %s to %s at %s" $corner $pipe $name \
            [expr {[$path slack] * 1e12}] [get_full_name $start] [location $start] \
            [get_full_name $end] [location $end]]
        puts "return_paths: $line"
        report_checks {*}$arguments -format full_clock_expanded -fields {slew cap} -digits 1 >> $out
    }
}
# Worst setup path of the layout, over every path group, to set the legs against
set worst ""
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
    }
}
puts [format "return_paths: %s worst setup slack %.1f ps, %s to %s" $corner [expr {[$worst slack] * 1e12}] \
    [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]]]
puts "return_paths: done"
