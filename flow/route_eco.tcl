# =============================================================================
# route_eco.tcl              Further router passes on the routed database
# =============================================================================

# The flow's router stops after a fixed number of passes with violations
# left. This stage loads that database and lets the router go on from the
# wires it drew, which it keeps where they are sound. Another seed is given
# because the router reports that a repeat with the same seed gains nothing.
set results $::env(RESULTS_DIR)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $results/5_2_route.odb
read_sdc $results/5_1_grt.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

detailed_route \
    -droute_end_iter $::env(ROUTE_ECO_PASSES) \
    -or_seed 1 \
    -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
    -verbose 1

write_db $results/5_2_route.odb
