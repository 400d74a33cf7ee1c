# =============================================================================
# config.mk                  Layout settings of posadas, revision A
# =============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(patsubst %/,%,$(dir $(FLOW_DIR)))
REV          ?= a
BUILD_DIR    ?= $(PROJECT_DIR)/build/posadas_$(REV)
VIEWS_DIR    ?= $(BUILD_DIR)/views
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME         = posadas
export DESIGN_NICKNAME     = posadas
export PLATFORM            = sky130hd

export SDC_FILE            = $(PROJECT_DIR)/constraints/posadas_func.sdc
export POSADAS_SDC         = $(SDC_FILE)
export SDC_SCAN_FREE       = 1
export VERILOG_FILES       = $(BUILD_DIR)/synth.v
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The SRAMs have a typical view only, so it stands in at both corners
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                             $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_slow.lib)
export FAST_LIB_FILES      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                             $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_fast.lib)
export LIB_FILES           = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS     = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef)
export ADDITIONAL_GDS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Height from the three SRAM tiers and the north band, width 2.2 times the
# height, and the standard cells at 50% of the core less the macros.
export POSADAS_WIDTH_A     = 3274.3
export DIE_AREA            = 0 0 3274.3 1488.32
export CORE_AREA           = 5.52 5.44 3268.76 1485.12

export POSADAS_WEST_BLOCK  = 420.0
export POSADAS_TIER_GAP    = 40.0
export POSADAS_CHANNEL_12  = 70.0
export POSADAS_CHANNEL_23  = 60.0
export POSADAS_STRIP_DENSITY = 35

export MACRO_PLACE_HALO    = 5 5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY           = 0.78
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/detail_place_pre.tcl

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

export PRE_CTS_TCL             = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SETUP_SLACK_MARGIN      = 0.0
export HOLD_SLACK_MARGIN       = 0.15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/antenna.tcl
export SKIP_ANTENNA_REPAIR     = 1

# The channels overflow in global routing in every floorplan tried so far
# (runs 002 to 011). Global routing keeps its result so that the detailed
# router can run, and the detailed router stops after a fixed number of
# passes so that a run ends in bounded time with its violations counted.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 8

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export USE_FILL                = 1
