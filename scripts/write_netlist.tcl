# ---------------------------------------------------------------------------
# write_netlist.tcl : logic netlist of a placed or routed DEF
# ---------------------------------------------------------------------------

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Fill, decap, taps and end caps carry no logic and have no Liberty cell.
set physical [list]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)

puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances, $::env(NETLIST_FILE)"
