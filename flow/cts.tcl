# ---------------------------------------------------------------------------
# cts.tcl : core clock trunk, gate places and SRAM clock pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Outline
# ===========================================================================

# The inner corner of the die is the one vertex of its outline on no side
# of its box, and the core's lies one core inset further in.
set die   [$block getDieArea]
set inset [expr {[[$block getCoreArea] xMin] - [$die xMin]}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set corner_x [expr {($x - $inset) / double($dbu)}]
        set corner_y [expr {($y - $inset) / double($dbu)}]
    }
}
if {![info exists corner_x]} {
    error "cts.tcl: the die outline has no inner corner"
}
set middle [expr {[$die xMax] / double($dbu) / 2.0}]

set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "cts.tcl: no net on port clk_core"
}
set clock_net [$clock_port getNet]

# ===========================================================================
# Clock gates
# ===========================================================================

# Each gate stands where its branch leaves the trunk top: pipeline 0 north
# into the west leg, pipeline 1 east along the south leg, and the update
# engine south-west, towards the engine's logic. The gates see the clock
# about 250 ps before their flops, so the enable, which also depends on
# key_valid, has little of the cycle left. The SLVT gate takes 20 ps less
# setup than the RVT one that synthesis chose.
# The derivative's one pipeline spans both legs, and its gate stands where
# the slice's pipeline 0 gate does.
switch -- $::env(DESIGN_NAME) {
    cls_slice {
        set gate_places [dict create \
            {gen_pipe\[0\].u_pipe.u_clock_gate.u_icg} [list pipe0  -6.0  +4.0] \
            {gen_pipe\[1\].u_pipe.u_clock_gate.u_icg} [list pipe1  +6.0  -4.0] \
            {u_update.u_clock_gate.u_icg}             [list update -6.0  -4.0]]
    }
    cls_slice_p1 {
        set gate_places [dict create \
            {gen_pipe\[0\].u_pipe.u_clock_gate.u_icg} [list pipe0  -6.0  +4.0] \
            {u_update.u_clock_gate.u_icg}             [list update -6.0  -4.0]]
    }
    default {
        error "cts.tcl: no clock gate places for $::env(DESIGN_NAME)"
    }
}

set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
dict for {name place} $gate_places {
    lassign $place branch dx dy
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "cts.tcl: clock gate $name not found"
    }
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        error "cts.tcl: clock gate $name is not clocked by clk_core"
    }
    set x [expr {$corner_x + $dx}]
    set y [expr {$corner_y + $dy}]
    $gate swapMaster $gate_master
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    [[$gate findITerm GCLK] getNet] rename clk_core_$branch
    puts [format "cts.tcl: gate %-45s at %7.2f %7.2f drives clk_core_%s" $name $x $y $branch]
}

# Where the level asks for it, the last gates of each pipeline gate's
# enable stand beside the gate. key_valid comes late, and placement had put
# the enable's OR gates some 70 um south of the gate (run paths-1).
if {[info exists ::env(LAYOUT_GATE_ENABLE_DEPTH)] && $::env(LAYOUT_GATE_ENABLE_DEPTH) ne ""} {
    set pulled 0
    dict for {name place} $gate_places {
        if {[string first u_pipe $name] < 0} {
            continue
        }
        set gate [$block findInst $name]
        set box  [$gate getBBox]
        set sinks [list [$gate findITerm ENA]]
        for {set level 0} {$level < $::env(LAYOUT_GATE_ENABLE_DEPTH)} {incr level} {
            set next [list]
            foreach sink $sinks {
                set net [$sink getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [$cell isDoNotTouch] || [[$cell getMaster] isBlock]} {
                    continue
                }
                $cell setLocation [expr {[$box xMin] - [[$cell getMaster] getWidth]}] [$box yMin]
                $cell setPlacementStatus PLACED
                incr pulled
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend next $iterm
                    }
                }
            }
            set sinks $next
        }
    }
    puts "cts.tcl: $pulled enable cells moved beside the pipeline gates"
}

# The register gates of the RTL stand where placement put them, beside
# their flops, and take the same SLVT gate, so that their branches need no
# more insertion delay than the ungated ones.
set register_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $gate_places [$inst getName]]} {
        $inst swapMaster $gate_master
        incr register_gates
    }
}
puts "cts.tcl: $register_gates register gates made [$gate_master getName]"

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# Each SRAM clock pin gets a buffer of its own beside the pin, and the tree
# is built to that buffer through a placeholder buffer of about 20 ps.
# The tree builder balances the SRAM with the flops through it, and
# cts_post.tcl removes it, so the SRAM clock arrives that much ahead of its
# flops. Two placeholders made the routed advance up to 53 ps, and with the
# latest flops 22 ps after the mean, SRAM windows up to 74 ps. The 25 fF clock pins never join the register tree's leaves.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set lead_cell   [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lead_stages 1

set srams [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
set index 0
foreach name [lsort -dictionary $srams] {
    set inst [$block findInst $name]
    if {![regexp {gen_pipe\\?\[([01])\\?\]} [$inst getName] -> pipe]} {
        error "cts.tcl: no pipeline index in [$inst getName]"
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core_pipe$pipe"} {
        error "cts.tcl: SRAM [$inst getName] is not clocked by clk_core_pipe$pipe"
    }
    $pin disconnect

    # Buffer four microns clear of the macro on its pin side, placeholders
    # beside it away from the macro.
    set box   [$inst getBBox]
    set pin_y [[$pin getBBox] yCenter]
    set step  [$sram_buffer getWidth]
    if {[[$pin getBBox] xCenter] < [$box xCenter]} {
        set x [expr {[$box xMin] - round(4.0 * $dbu) - $step}]
        set step [expr {-$step}]
    } else {
        set x [expr {[$box xMax] + round(4.0 * $dbu)}]
    }
    set cells [list [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]]
    for {set stage 0} {$stage < $lead_stages} {incr stage} {
        lappend cells [odb::dbInst_create $block $lead_cell sram_clock_lead_${index}_$stage]
    }

    set load $pin
    set stage 0
    foreach cell $cells {
        $cell setLocation [expr {$x + $stage * $step}] $pin_y
        $cell setPlacementStatus PLACED
        set net_name [expr {$stage == 0 ? "sram_clock_$index" : "sram_clock_${index}_$stage"}]
        set cell_net [odb::dbNet_create $block $net_name]
        $cell_net setSigType CLOCK
        [$cell findITerm Y] connect $cell_net
        $load connect $cell_net
        set load [$cell findITerm A]
        incr stage
    }
    $load connect $net
    foreach cell $cells {
        set_dont_touch [get_cells [$cell getName]]
        set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
    }
    incr index
}
puts "cts.tcl: $index SRAM clock pins behind their own buffers and $lead_stages placeholders"

# ===========================================================================
# Trunk
# ===========================================================================

# The trunk runs up the middle of the south window from the clock pin to the
# inner corner, with a buffer at each end. All former loads of clk_core (the
# three gates and the ungated flops) move to the top net.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_stops  [list 2.0 [expr {$corner_y - 3.0}]]

set loads [list]
foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
}

set net   $clock_net
set index 0
foreach y $trunk_stops {
    set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_$index]
    set width  [expr {[$trunk_master getWidth] / double($dbu)}]
    $buffer setLocation [expr {round(($middle - $width / 2.0) * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The net takes a name of its own: a netlist with a cell and a net of one
    # name can't be read back by the sign-off tools.
    set net [odb::dbNet_create $block clk_core_trunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr index
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
$net rename clk_core_split
puts "cts.tcl: trunk of $index buffers, [llength $loads] loads on clk_core_split"

# Double width and spacing on the trunk. The router keeps these nets on M6
# and M7.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_trunk -net clk_core
for {set i 0} {$i < $index - 1} {incr i} {
    assign_ndr -ndr clock_trunk -net clk_core_trunk_net_$i
}

# Neither the tree builder nor repair may buffer or size the trunk again.
set_dont_touch [get_cells clk_core_trunk_*]
set_dont_touch [get_nets {clk_core clk_core_trunk_net_*}]

# ===========================================================================
# Legalize and hold
# ===========================================================================

# The gates and the trunk stay where they are put, so the tree is built
# from them.
detailed_placement
foreach name [dict keys $gate_places] {
    [$block findInst $name] setPlacementStatus FIRM
}
for {set i 0} {$i < $index} {incr i} {
    [$block findInst clk_core_trunk_$i] setPlacementStatus FIRM
}
