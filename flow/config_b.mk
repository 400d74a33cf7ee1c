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

# The caps on the channels and bands leave global placement too little room
# once the east strip is gone: at revision A's 35% it counted 94% of its
# free area as used and packed the west block uniformly at 95% (run 025).
# At 75% the channels and the north band take the cells that the east
# strip held, and the west block falls from 88.5% to 82.5% (run 031).
export POSADAS_STRIP_DENSITY = 75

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
