# ---------------------------------------------------------------------------
# scan_swap.tcl : plain flops swapped for their scan twins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

if {[llength [$block getModInsts]] > 0} {
    error "scan_swap: a flat netlist is expected, this one keeps its hierarchy"
}

# ===========================================================================
# Scan enable
# ===========================================================================

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: the design has no port scan_en"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# ===========================================================================
# Swap
# ===========================================================================

# DFFHQNx1..x3 and SDFHx1..x3 both give QN of the stored bit, so the swap
# keeps polarity. Any other register cell has no twin here and stops the run.
set swapped  [dict create]
set unsupported [list]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            lappend unsupported "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master_name SDFH${size}_ASAP7_75t_$vt
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no LEF master $scan_master_name"
    }

    set name        [$inst getName]
    set connections [list]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net

    # SI holds the flop's own output until the chains are stitched after
    # global placement, which keeps the placer from pulling on it.
    set output_net [[$scan_inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}__qn"]
        [$scan_inst findITerm QN] connect $output_net
    }
    [$scan_inst findITerm SI] connect $output_net
    if {$dont_touch} {
        $scan_inst setDoNotTouch 1
    }

    dict incr swapped $scan_master_name
}

# ===========================================================================
# Report
# ===========================================================================

if {[llength $unsupported] > 0} {
    error "scan_swap: [llength $unsupported] register(s) without a scan twin, first [lindex $unsupported 0]"
}
set total 0
dict for {master count} $swapped {
    puts [format "scan_swap: %-22s %6d" $master $count]
    incr total $count
}
puts "scan_swap: $total flops swapped, SE on net [$scan_en_net getName]"
if {$total == 0} {
    error "scan_swap: no flop was swapped"
}
