# =============================================================================
# flow.mk                    Tool commands and options of the build
# =============================================================================

NUM_CORES   := 4
ROUTE_CORES := 12

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_FILES := tools/synth.tcl

# Arguments: netlist, report folder, stage folder
SYNTH_RUN = NUM_CORES=$(NUM_CORES) POSADAS_RTL="$(RTL_FILES)" POSADAS_SDC=$(FLOW_SDC) \
            POSADAS_NETLIST=$(1) POSADAS_REPORTS=$(2) POSADAS_STAGES=$(3) \
            gatesyn tools/synth.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

LAYOUT_EXE := /usr/local/bin/laypnr

# The tree builder trades skew for slack unless it is bounded; port
# registers must stay near the mean clock arrival. Revision B's leaves aim
# at the sign-off limit of 150 ps at the slow corner, since its routes
# detour more and its clock pins reached 268 ps at the typical one (run 025).
CTS_ARGS_a := -sink_clustering_enable -repair_clock_nets -max_skew 0.15
CTS_ARGS_b := $(CTS_ARGS_a) -max_sink_slew 0.15

LAYOUT_VARS = OPENROAD_EXE=$(LAYOUT_EXE) \
              CTS_ARGS="$(CTS_ARGS_$(REV))"

LAYOUT_RUN       = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)
LAYOUT_RUN_ROUTE = $(LAYOUT_EXE) -exit -no_init -threads $(ROUTE_CORES)

# Four slack sessions run side by side
LAYOUT_RUN_SLACK = $(LAYOUT_EXE) -exit -no_init -threads 2

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Arguments: netlist, work folder, stage folder
EQUIV_RUN = NUM_CORES=$(NUM_CORES) POSADAS_RTL="$(RTL_FILES)" \
            POSADAS_LIBS="$(EQUIV_LIBS)" tools/eqcheck/run.sh $(1) $(2) $(3)

# Late paths of a saved stage, by register
PATHS_SCRIPT := tools/failing_paths.tcl

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Extraction of a layout with router shorts keeps its result
EXTRACT_ARGS := -allow_connection_faults
