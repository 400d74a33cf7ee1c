# =============================================================================
# config_b.mk                Layout settings of posadas, revision B
# =============================================================================

REV := b
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The east 5% of revision A's width is taken away, full height. Macros keep
# their places, since every one ends west of revision B's core edge.
export DIE_AREA            = 0 0 3064.98 1466.56
export CORE_AREA           = 5.52 5.44 3059.46 1463.36

# Pins at revision A's exact coordinates, and revision A's logic kept
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan_b.tcl
export POSADAS_PIN_DEF    ?= $(PROJECT_DIR)/build/posadas_a/final.def

# The netlist is revision A's final one without its tree, taps and fill,
# so neither scan step runs again and the chain order stays.
export POST_FLOORPLAN_TCL  =
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The reset nets get trees by place once the cells stand (run 026)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post_b.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Sizes, buffers and hold repair only
export SKIP_PIN_SWAP       = 1
export SKIP_GATE_CLONING   = 1
