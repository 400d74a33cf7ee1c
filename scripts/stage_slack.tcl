# =============================================================================
# stage_slack.tcl            Worst slack of a saved stage at one corner
# =============================================================================

# Libraries and layout
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# Constraints
# The port budgets count from the registers' mean clock arrival, which the
# constraints take only when the tree is marked as built. They are read
# ahead of the parasitics, since a load set later is timed wrongly.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# The timer takes extracted parasitics only from a SPEF, so they are written
# and read back.
if {[info exists ::env(RCX_RULES)]} {
    define_process_corner -ext_model_index 0 $::env(CORNER)
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
    write_spef $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
    report_parasitic_annotation
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Figures
foreach {check delay} {setup max hold min} {
    puts [format "SLACK %s %s %s %.3f" $check $::env(MODE) $::env(CORNER) [sta::worst_slack -$delay]]
}
