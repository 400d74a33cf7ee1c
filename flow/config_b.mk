# =============================================================================
# config_b.mk                Layout settings of posadas, revision B
# =============================================================================

REV := b
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The east 5% of revision A's width is taken away, full height. Macros keep
# their places, since every one ends west of that line.
export DIE_AREA            = 0 0 3110.585 1488.32
export CORE_AREA           = 5.52 5.44 3105.0 1485.12

# Pins at revision A's exact coordinates, and revision A's logic kept
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan_b.tcl
export POSADAS_PIN_DEF    ?= $(PROJECT_DIR)/build/posadas_a/final.def

# The netlist is revision A's final one without its tree, taps and fill,
# so neither scan step runs again and the chain order stays.
export POST_FLOORPLAN_TCL  =
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Sizes, buffers and hold repair only
export SKIP_PIN_SWAP       = 1
export SKIP_GATE_CLONING   = 1
