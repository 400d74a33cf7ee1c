# =============================================================================
# route_eco.tcl              Further router passes on the routed database
# =============================================================================

# The flow's router stops after a fixed number of passes with violations
# left. This stage loads that database and lets the router go on from the
# wires it drew, which it keeps where they are sound. Another seed is given
# because the router reports that a repeat with the same seed gains nothing.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc violations {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set channel [open $report r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $results/5_2_route.odb
read_sdc $results/5_1_grt.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set before [violations $reports/5_route_drc.rpt]
file delete -force $reports/5_2_route_eco_drc.rpt

detailed_route \
    -droute_end_iter $::env(ROUTE_ECO_PASSES) \
    -or_seed 1 \
    -output_drc $reports/5_2_route_eco_drc.rpt \
    -verbose 1

# Kept only when it has fewer violations, since further passes on a layout
# far from closing can make it worse
set after [violations $reports/5_2_route_eco_drc.rpt]
if {$after < $before} {
    utl::info FLW 908 "Routing ECO kept: $after violations, $before before."
    write_db $results/5_2_route.odb
} else {
    utl::warn FLW 909 "Routing ECO dropped: $after violations, $before before."
}
