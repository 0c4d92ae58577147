# ---------------------------------------------------------------------------
# rc_timing.tcl : endpoint slacks of a routed layout from one SPEF
# ---------------------------------------------------------------------------

# Inputs from the environment: RC_CORNER (SS or FF), RC_SPEF, RC_OUT, and
# RC_LAYOUT (an .odb, or a DEF that is read with the platform's LEFs).
set corner $::env(RC_CORNER)
set spef   $::env(RC_SPEF)
set layout $::env(RC_LAYOUT)
set out    $::env(RC_OUT)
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

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $asap7/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $asap7/lef/$macro.lef
    }
    read_def $layout
}

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

# The port delays count from the mean clock arrival, which needs the wires,
# so the SPEF is read before the constraints and again after their loads.
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
source $root/constraints/cls_slice_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# ===========================================================================
# Endpoint slacks
# ===========================================================================

set file [open $out w]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        puts $file [join [list $side [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name [$end pin]] [get_full_name [[[$end path] start_path] pin]]] \t]
    }
}
close $file
puts [format "rc_timing: %s setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [worst_slack -max] [worst_slack -min]]
puts "rc_timing: done"
