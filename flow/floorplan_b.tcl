# =============================================================================
# floorplan_b.tcl            Revision B's logic held, pins from revision A
# =============================================================================

# Revision B may differ from revision A only by sizes, buffers and hold
# repair. The setting is kept in the database, so every later repair keeps
# the logic too: no pin swaps, no rebuilt cones, no copied gates.
set_opt_config -keep_logic 1
report_opt_config

source [file join [file dirname [info script]] pins_from_def.tcl]
