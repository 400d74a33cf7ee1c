# =============================================================================
# antenna.tcl                Antenna repair after global routing
# =============================================================================

# A 30% margin on the ratio covers the difference between the global route
# and the wires that the detailed router draws.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
