# =============================================================================
# failing_paths.tcl          Late paths of a saved stage, by register
# =============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# After the tree the clocks are propagated, before it they are ideal
if {[llength [get_cells -quiet -filter "ref_name =~ *clkbuf*" *]] > 0} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_failing_paths -format tsv -file $::env(PATHS_FILE)
