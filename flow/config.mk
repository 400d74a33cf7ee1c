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

# The specification's outline: width 2.2 times the height, and the
# synthesized cells at 50% of the core less the macros. Revision B's core
# edge bounds every macro, so that revision B moves standard cells only.
export POSADAS_WIDTH_A     = 3226.44
export DIE_AREA            = 0 0 3226.44 1466.56
export CORE_AREA           = 5.52 5.44 3220.92 1463.36
export POSADAS_CORE_EAST_B = 3059.46

export POSADAS_ARRANGEMENT ?= stacked
export POSADAS_TIER_GAP    = 20.0
export POSADAS_CHANNELS    = 40.0 70.0
export POSADAS_PIXEL_EAST_SIDE = 525.0
export POSADAS_BUILDER_REACH   = 480.0
export POSADAS_UNIT_REGIONS    = 0

# North pin spans, above the builder, the histogram and the lanes
export POSADAS_NORTH_HIT   = 20.0 500.0
export POSADAS_NORTH_HIST  = 540.0 900.0
export POSADAS_NORTH_EVENT = 1500.0 2700.0

export MACRO_PLACE_HALO    = 4 4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POSADAS_STRAP_PITCH = 108.56
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Density is held to about the 70% that a region may reach in revision B.
# The placer's congestion mode otherwise lets cells swell and pack up to
# 99%, and 100 um windows of the builder and the lanes stood at 93 to 97%
# (run 037).
export PLACE_DENSITY           = 0.70

# Global placement is judged on two seeds, since overflow has swung by a
# factor of two between placements of one netlist (runs 030, 033, 035)
export POSADAS_PLACE_SEED      ?= 1
export GLOBAL_PLACEMENT_ARGS   = -random_seed $(POSADAS_PLACE_SEED) -routability_max_density 0.75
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
