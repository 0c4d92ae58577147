# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ---------------------------------------------------------------------------

# Clock of a register, traced from its clock pin back to an input port
# through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst  [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [list]
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# Position along a Hilbert curve on a grid of 2^bits by 2^bits.
proc scan_hilbert_index {x y bits} {
    set side  [expr {1 << $bits}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ===========================================================================
# Chain plan
# ===========================================================================

# The last two chains run on clk_fabric and all others on clk_core.
set max_length    500
set fabric_chains 2

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
        error "scan_stitch: scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
    }
    incr chain_count
}
if {$chain_count <= $fabric_chains} {
    error "scan_stitch: $chain_count scan ports, too few for the clk_fabric chains"
}
set core_chains [expr {$chain_count - $fabric_chains}]
set plan [dict create \
    clk_core   [list 0 $core_chains] \
    clk_fabric [list $core_chains $fabric_chains]]

# ===========================================================================
# Registers by clock
# ===========================================================================

set die  [$block getDieArea]
set bits 10
set grid [expr {(1 << $bits) - 1}]
set scale [expr {double($grid) / max([$die dx], [$die dy])}]

set flops  [dict create clk_core {} clk_fabric {}]
set stray  [list]
set plain  [list]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend plain [$inst getName]
        continue
    }
    if {![string match SDFH* $master_name]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        lappend stray "[$inst getName] (clock '$clock')"
        continue
    }
    set box [$inst getBBox]
    set x [expr {int(([$box xCenter] - [$die xMin]) * $scale)}]
    set y [expr {int(([$box yCenter] - [$die yMin]) * $scale)}]
    dict lappend flops $clock [list [scan_hilbert_index $x $y $bits] $inst [[[$inst findITerm CLK] getNet] getName]]
}

# Neighbours on a chain share a clock gate where they can. Flops behind
# different gates see the clock up to tens of ps apart, and with chains by
# place alone 6,879 of the 8,392 hold buffers of run power-1e stood on scan
# inputs. Whole gates in turn made the chains so long that global routing
# overflowed (power-1g), and tiles of 12 um left detailed routing with
# 1,782 violations (power-1i). So the curve is cut into tiles of 16 by 16
# grid steps (6 um), and within a tile the flops of each gate follow one
# another, in the order of the gate's first flop there. That took the hold
# buffers to 4.2% of the cell area, and routing closed (power-1m).
set tile_bits 8
set rank [expr {1 << (2 * $bits)}]
dict for {clock members} $flops {
    set first_index [dict create]
    foreach member $members {
        lassign $member index inst gate
        set key [list [expr {$index >> $tile_bits}] $gate]
        if {![dict exists $first_index $key] || $index < [dict get $first_index $key]} {
            dict set first_index $key $index
        }
    }
    set keyed [list]
    foreach member $members {
        lassign $member index inst gate
        set tile [expr {$index >> $tile_bits}]
        set first [dict get $first_index [list $tile $gate]]
        lappend keyed [list [expr {($tile * $rank + $first) * $rank + $index}] $inst]
    }
    dict set flops $clock $keyed
}
if {[llength $plain] > 0} {
    error "scan_stitch: [llength $plain] register(s) were not swapped, first [lindex $plain 0]"
}
if {[llength $stray] > 0} {
    error "scan_stitch: [llength $stray] scan flop(s) on no chain clock, first [lindex $stray 0]"
}

# ===========================================================================
# Chains
# ===========================================================================

# A synchronizer's first stage goes just ahead of its second stage, so its
# output feeds only that flop and never ends a chain at a scan port.
set chains [dict create]
dict for {clock members} $flops {
    lassign [dict get $plan $clock] first count
    set total [llength $members]
    if {$total < $count} {
        error "scan_stitch: $total flops on $clock for $count chains"
    }
    if {$total > $count * $max_length} {
        error "scan_stitch: $total flops on $clock need more than $count chains of $max_length"
    }

    set second_stage [dict create]
    foreach member $members {
        set name [[lindex $member 1] getName]
        if {[regsub {stage2_q} $name {stage_q} key]} {
            dict set second_stage $key 1
        }
    }
    set leading [dict create]
    set units   [list]
    foreach member [lsort -integer -index 0 $members] {
        lassign $member index inst
        set name [$inst getName]
        if {[regsub {stage1_q} $name {stage_q} key] && [dict exists $second_stage $key]} {
            dict set leading $key $inst
            continue
        }
        if {[regsub {stage2_q} $name {stage_q} key]} {
            lappend units [list $key $inst]
        } else {
            lappend units [list "" $inst]
        }
    }
    set ordered [list]
    foreach unit $units {
        lassign $unit key inst
        if {$key ne "" && [dict exists $leading $key]} {
            lappend ordered [list [dict get $leading $key] $inst]
        } else {
            lappend ordered [list $inst]
        }
    }

    set chain  $first
    set length 0
    set placed 0
    set group  [list]
    foreach unit $ordered {
        lappend group $unit
        incr placed [llength $unit]
        set target [expr {round(double($total) * ($chain - $first + 1) / $count)}]
        if {$placed >= $target && $chain < $first + $count - 1} {
            dict set chains $chain [list $clock $group]
            set group [list]
            incr chain
        }
    }
    dict set chains $chain [list $clock $group]
    if {$chain != $first + $count - 1} {
        error "scan_stitch: $clock filled [expr {$chain - $first + 1}] of $count chains"
    }
}

# ===========================================================================
# Ports
# ===========================================================================

# Each chain runs from the end nearer its scan_in pin, once the pins are
# placed. Chains and ports of one clock are matched in order of height.
set scan_in_y [dict create]
foreach chain [dict keys $chains] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getFirstPinPlacementStatus] ne "NONE"} {
        dict set scan_in_y $chain [[$port getBBox] yCenter]
    }
}
if {[dict size $scan_in_y] == $chain_count} {
    set matched [dict create]
    dict for {clock range} $plan {
        lassign $range first count
        set by_height [list]
        for {set chain $first} {$chain < $first + $count} {incr chain} {
            set sum 0
            set number 0
            foreach unit [lindex [dict get $chains $chain] 1] {
                foreach inst $unit {
                    incr sum [[$inst getBBox] yCenter]
                    incr number
                }
            }
            lappend by_height [list [expr {$sum / $number}] $chain]
        }
        set ports [list]
        for {set chain $first} {$chain < $first + $count} {incr chain} {
            lappend ports [list [dict get $scan_in_y $chain] $chain]
        }
        foreach chain_entry [lsort -integer -index 0 $by_height] port_entry [lsort -integer -index 0 $ports] {
            dict set matched [lindex $port_entry 1] [dict get $chains [lindex $chain_entry 1]]
        }
    }
    set chains $matched

    dict for {chain entry} $chains {
        lassign $entry clock group
        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set head [[lindex $group 0 0] getBBox]
        set tail [[lindex $group end end] getBBox]
        set head_distance [expr {abs([$head xCenter] - [$box xCenter]) + abs([$head yCenter] - [$box yCenter])}]
        set tail_distance [expr {abs([$tail xCenter] - [$box xCenter]) + abs([$tail yCenter] - [$box yCenter])}]
        if {$tail_distance < $head_distance} {
            dict set chains $chain [list $clock [lreverse $group]]
        }
    }
} else {
    puts "scan_stitch: scan pins not placed, chains keep their port order"
}

# ===========================================================================
# Stitch
# ===========================================================================

set chain_file ""
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
    error "scan_stitch: neither SCAN_CHAIN_FILE nor RESULTS_DIR is set"
}
file mkdir [file dirname $chain_file]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_stitch: scan_en drives no net, so scan_out cannot be gated"
}

set out [open $chain_file w]
puts $out "# scan_chains.txt : generated by flow/scan_stitch.tcl"
puts $out "# chain position instance clock, position 0 next to scan_in, names unescaped"
puts $out "# scan_out\[n\] is the QN of the last flop of chain n ANDed with scan_en (scan_gate_n)"

foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock group
    set members [concat {*}$group]
    if {[llength $members] > $max_length} {
        error "scan_stitch: chain $chain holds [llength $members] flops, more than $max_length"
    }
    if {[string match {*stage1_q*} [[lindex $members end] getName]]} {
        error "scan_stitch: chain $chain would end on [[lindex $members end] getName]"
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $previous
    }

    set position 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${chain}_$position"]
            $output connect $previous
        }
        puts $out "$chain $position [string map {\\ {}} [$inst getName]] $clock"
        incr position
    }

    # scan_out is the last QN through an AND with scan_en. Case analysis of
    # scan_en low in func mode then holds the port at 0, and it needs no
    # output delay there. The gate starts on its flop and is legalized later.
    set tail [lindex $members end]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$tail getMaster] getName] -> vt]} {
        error "scan_stitch: no threshold voltage in [[$tail getMaster] getName]"
    }
    set gate_master [$db findMaster AND2x2_ASAP7_75t_$vt]
    if {$gate_master eq "NULL"} {
        error "scan_stitch: no LEF master AND2x2_ASAP7_75t_$vt"
    }
    if {[$block findInst "scan_gate_$chain"] ne "NULL" || [$block findNet "scan_out_$chain"] ne "NULL"} {
        error "scan_stitch: scan_gate_$chain or scan_out_$chain exists already"
    }
    set gate [odb::dbInst_create $block $gate_master "scan_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en_net
    set gated [odb::dbNet_create $block "scan_out_$chain"]
    [$gate findITerm Y] connect $gated
    set box [$tail getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED

    # The RTL ties scan_out low. The tie and the buffers left driving nothing
    # are removed, so no dangling cell reaches the router.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set pending [list]
    if {[$port getNet] ne "NULL"} {
        lappend pending [$port getNet]
        $port disconnect
    }
    $port connect $gated
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getBTermCount] > 0} {
            continue
        }
        set loaded 0
        set drivers [list]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loaded} {
            continue
        }
        foreach inst $drivers {
            if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        if {[$net getITermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }

    puts [format "scan_stitch: chain %2d %-10s %4d flops" $chain $clock [llength $members]]
}
close $out
puts "scan_stitch: $chain_count chains written to $chain_file"
