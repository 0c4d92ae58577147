# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of cls_slice at the slow corner
# ---------------------------------------------------------------------------

set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Standard cells come first because the first library sets the time unit (ps).
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend rtl_options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# ---------------------------------------------------------------------------
# Register and cell rules
# ---------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the equivalence
# check and the RTL check of sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------------------
# Constraints and build
# ---------------------------------------------------------------------------

# The SDC sources the sign-off procedures for its port budgets.
read_sdc -read_dir $::env(SYNTH_SDC_HELPERS) $::env(SYNTH_SDC)
synthesize -effort high -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_design_area              > $out_dir/area.rpt
report_checks -path_count 20    > $out_dir/checks.rpt
report_estimate -path_count 20  > $out_dir/estimate.rpt
