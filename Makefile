# =============================================================================
# Makefile                   Synthesis, layout and sign-off of posadas
# =============================================================================

REV        ?= a
BUILD      := build/posadas_$(REV)
BUILD_A    := build/posadas_a
RESULTS     = $(BUILD)/results/sky130hd/posadas/base
RESULTS_A   = $(BUILD_A)/results/sky130hd/posadas/base
FLOW_SDC   := constraints/posadas_func.sdc
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/posadas.json"))["files"]))')

PDK_LIBS   := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB   := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB   := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIBS  := $(foreach sram,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
                $(PDK_LIBS)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
EQUIV_LIBS := $(SLOW_LIB) $(SRAM_LIBS)

include tools/flow.mk

.PHONY: synth views gds-tech netlist floorplan place cts grt route final handoff placement-table \
        ci-flow ci signoff equivalence timing stage-slack regions budget picture power-sources clean-layout \
        gds-antenna gds-antenna-case FORCE

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Revision B is laid out from revision A's final netlist
ifeq ($(REV),a)
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: FORCE
	@tclsh scripts/stamp.tcl $@ $(RTL_FILES) $(FLOW_SDC) designs/posadas.json $(SYNTH_FILES)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	mkdir -p $(BUILD)/logs
	$(call SYNTH_RUN,$(BUILD)/synth.tmp.v,$(BUILD)/reports/synth,$(BUILD)/synth_stages) \
	    > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)
	scripts/copy_if_changed.sh $(BUILD)/synth.tmp.v $@
	touch $@
	cat $(BUILD)/reports/synth/synth_units.txt
else
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: FORCE
	$(MAKE) REV=a final
	mkdir -p $(BUILD)/logs
	ODB_FILE=$(RESULTS_A)/6_final.odb NETLIST_FILE=$(BUILD)/synth.tmp.v \
	    $(LAYOUT_RUN) flow/start_netlist_b.tcl > $(BUILD)/logs/start_netlist.log 2>&1 \
	    || (tail -20 $(BUILD)/logs/start_netlist.log; exit 1)
	scripts/copy_if_changed.sh $(BUILD)/synth.tmp.v $@
endif

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

ifeq ($(REV),a)
FLOW_CONFIG := flow/config.mk
PIN_INPUTS  := flow/pins.tcl flow/scan_swap.tcl
PIN_SOURCE  :=
GPL_INPUTS  := flow/global_place_post.tcl
else
FLOW_CONFIG := flow/config_b.mk
A_PIN_DEF   ?= $(BUILD_A)/placed.def
PIN_INPUTS  := flow/floorplan_b.tcl flow/pins_from_def.tcl $(A_PIN_DEF)
PIN_SOURCE  := $(A_PIN_DEF)
GPL_INPUTS  := flow/global_place_post.tcl flow/global_place_post_b.tcl flow/reset_tree.tcl
endif

# The flow's own rules go by dates, and its first netlist and constraints
# would be made again by its synthesis on every call. Both are kept out of
# its rules, and scripts/stage_check.tcl drops a stage only when the content
# of what it reads has changed.
FLOW_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
       BUILD_DIR=$(abspath $(BUILD)) REV=$(REV) $(LAYOUT_VARS) \
       $(if $(PIN_SOURCE),POSADAS_PIN_DEF=$(abspath $(PIN_SOURCE))) \
       -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

# Placement and the tree run on a fixed number of threads, because global
# placement with another count gives another result. Routing runs wider.
# The detailed routing hook is given to the routing calls alone, so that it
# does not stand among the floorplan's inputs. The final report runs without
# extraction, which refuses a layout with shorts. The sign-off
# command extracts the layout on its own. Antenna repair after detailed
# routing is left out while the route does not close, because each of its
# rounds reroutes the layout and raised revision A's violations from 18,490
# to over 23,000 (run 016). Antennas are repaired after global routing.
FLOW       = $(FLOW_CALL) NUM_CORES=$(NUM_CORES)
FLOW_ROUTE = $(FLOW_CALL) NUM_CORES=$(ROUTE_CORES) \
             POST_DETAIL_ROUTE_TCL=$(abspath flow/detail_route_post.tcl) RCX_RULES= \
             SKIP_ANTENNA_REPAIR_POST_DRT=1 \
             KLAYOUT_TECH_FILE=$(abspath $(GDS_TECH))

STAGE_INPUTS = \
    1_synth               "$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc \
                           $(wildcard $(BUILD)/views/*)" \
    2_1_floorplan         "$(sort flow/config.mk $(FLOW_CONFIG)) $(BUILD)/layout_vars.txt $(PIN_INPUTS)" \
    2_2_floorplan_macro   "flow/macros.tcl" \
    2_3_floorplan_tapcell "flow/tapcell.tcl" \
    2_4_floorplan_pdn     "flow/pdn.tcl" \
    3_1_place_gp_skip_io  "flow/scan_stitch.tcl" \
    3_3_place_gp          "$(GPL_INPUTS)" \
    3_5_place_dp          "flow/detail_place_pre.tcl" \
    4_1_cts               "flow/cts_pre.tcl flow/cts_post.tcl $(FLOW_SDC)" \
    5_1_grt               "flow/grt_pre.tcl flow/antenna.tcl" \
    5_2_route             "flow/detail_route_post.tcl"

views:
	tclsh scripts/sram_views.tcl $(BUILD)/views

# The GDS merge's technology, with the metal fill on the kit's fill layers
GDS_TECH := $(BUILD)/gds/klayout_fill.lyt

gds-tech:
	tclsh scripts/gds_tech.tcl $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(GDS_TECH)

netlist: synth views gds-tech $(PIN_SOURCE)
	echo '$(LAYOUT_VARS)' > $(BUILD)/layout_vars.tmp
	scripts/copy_if_changed.sh $(BUILD)/layout_vars.tmp $(BUILD)/layout_vars.txt
	scripts/copy_if_changed.sh $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	scripts/copy_if_changed.sh $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	tclsh scripts/stage_check.tcl $(RESULTS) $(STAGE_INPUTS)

floorplan: netlist
	$(FLOW) floorplan

place: netlist
	$(FLOW) place
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(BUILD)/placed.def $(LAYOUT_RUN) scripts/write_def.tcl

cts: netlist
	$(FLOW) cts

grt: netlist
	$(FLOW) grt

route: netlist
	$(FLOW) grt
	$(FLOW_ROUTE) route

# Routing ECO: further router passes on the routed database, once for each
# database that the flow's router writes. CI gives 0 and leaves it out. The
# flow's GDS merge runs on every call, so it is called only when the final
# DEF or the merge's technology is newer than the GDS, and the copies are
# made only when their content changed.
ROUTE_ECO_PASSES ?= 8
REPORTS = $(BUILD)/reports/sky130hd/posadas/base

final: netlist
	$(FLOW) grt
	$(FLOW_ROUTE) route
	if [ $(ROUTE_ECO_PASSES) -gt 0 ] && { [ ! -e $(RESULTS)/5_2_route_eco.done ] || [ $(RESULTS)/5_2_route.odb -nt $(RESULTS)/5_2_route_eco.done ]; }; then \
	    RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) ROUTE_ECO_PASSES=$(ROUTE_ECO_PASSES) \
	    SLOW_LIB_FILES="$(SLOW_LIB) $(wildcard $(BUILD)/views/*_slow.lib)" \
	        $(LAYOUT_RUN_ROUTE) flow/route_eco.tcl > $(BUILD)/logs/route_eco.log 2>&1 \
	        || (tail -20 $(BUILD)/logs/route_eco.log; exit 1); \
	    touch $(RESULTS)/5_2_route_eco.done; \
	fi
	$(FLOW_ROUTE) $(abspath $(RESULTS))/6_final.def
	if [ ! -e $(RESULTS)/6_final.gds ] || [ $(RESULTS)/6_final.def -nt $(RESULTS)/6_final.gds ] \
	        || [ $(GDS_TECH) -nt $(RESULTS)/6_final.gds ]; then \
	    $(FLOW_ROUTE) finish; \
	fi
	scripts/copy_if_changed.sh $(RESULTS)/6_final.def $(BUILD)/final.def
	scripts/copy_if_changed.sh $(RESULTS)/6_final.gds $(BUILD)/final.gds

# Feed points for the sign-off configuration's [power] table, from the grid
# that the floorplan builds
power-sources: $(BUILD)/placed.def
	tclsh scripts/power_sources.tcl $(BUILD)/placed.def > $(BUILD)/power_sources.toml

$(BUILD_A)/final.def:
	$(MAKE) REV=a final

# Revision B takes its pins from revision A's placement, so the DEF is
# written again whenever revision B is built; make place redoes no stage
# that is current.
$(BUILD_A)/placed.def: FORCE
	$(MAKE) REV=a place

clean-layout:
	rm -rf $(BUILD)/results $(BUILD)/logs/sky130hd $(BUILD)/reports/sky130hd $(BUILD)/objects

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF         = $(BUILD)/handoff
HANDOFF_ODB     = $(RESULTS)/6_final.odb
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FILES   = posadas.gds posadas.v posadas.lef posadas_floorplan.def \
                  $(foreach corner,$(HANDOFF_CORNERS),posadas_$(corner).spef posadas_$(corner).lib) \
                  posadas_func.sdc posadas_shift.sdc

# Extraction rules and libraries of each corner. The SRAMs have only a
# typical view, so the slow and fast runs take the run-time copies.
RCX_DIR                  := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60         := max
RCX_tt_025C_1v80         := nom
RCX_ff_n40C_1v95         := min
CORNER_LIBS_ss_100C_1v60  = $(SLOW_LIB) $(wildcard $(BUILD)/views/*_slow.lib)
CORNER_LIBS_tt_025C_1v80  = $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
CORNER_LIBS_ff_n40C_1v95  = $(FAST_LIB) $(wildcard $(BUILD)/views/*_fast.lib)

# Argument: name of the step's log
HANDOFF_RUN = $(LAYOUT_RUN) flow/handoff_views.tcl > $(BUILD)/logs/handoff_$(1).log 2>&1 \
              || (tail -20 $(BUILD)/logs/handoff_$(1).log; exit 1)

# The parasitics are kept when make reaches them only through a model
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/posadas_$(corner).spef)

handoff: final
	$(MAKE) --no-print-directory REV=$(REV) $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

$(HANDOFF)/posadas.gds: $(BUILD)/final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/posadas.v: $(RESULTS)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/posadas_floorplan.def: $(BUILD)/final.def scripts/floorplan_view.py scripts/placement_table.py
	mkdir -p $(HANDOFF)
	python3 scripts/floorplan_view.py $< $@ --macro-lef $(wildcard $(BUILD)/views/*.lef)

# Pin and macro placement that the chip floorplan reads. The tables are
# committed in doc/ and made again from every new final layout.
placement-table: $(BUILD)/final.def scripts/placement_table.py
	python3 scripts/placement_table.py $< doc/placement_$(REV).rst --revision $(REV) \
	    --macro-lef $(wildcard $(BUILD)/views/*.lef)

$(HANDOFF)/posadas.lef: $(HANDOFF_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF) $(BUILD)/logs
	HANDOFF_STEP=lef ODB_FILE=$< LEF_FILE=$@ \
	    $(call HANDOFF_RUN,lef)

$(HANDOFF)/posadas_%.spef: $(HANDOFF_ODB) flow/handoff_views.tcl
	mkdir -p $(HANDOFF) $(BUILD)/logs
	HANDOFF_STEP=spef CORNER=$* ODB_FILE=$< SPEF_FILE=$@ EXTRACT_ARGS="$(EXTRACT_ARGS)" \
	RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(RCX_$*).calibre \
	    $(call HANDOFF_RUN,spef_$*)

# One session a corner, with the functional constraints
$(HANDOFF)/posadas_%.lib: $(HANDOFF)/posadas_%.spef constraints/posadas_func.sdc flow/handoff_views.tcl
	HANDOFF_STEP=model CORNER=$* ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$< MODEL_FILE=$@ \
	LIB_FILES="$(CORNER_LIBS_$*)" SDC_FILE=constraints/posadas_func.sdc SDC_SCAN_FREE=0 \
	    $(call HANDOFF_RUN,model_$*)

$(HANDOFF)/posadas_%.sdc: constraints/posadas_%.sdc flow/handoff_views.tcl \
                          $(HANDOFF)/posadas_ss_100C_1v60.spef $(HANDOFF)/posadas_ff_n40C_1v95.spef
	HANDOFF_STEP=sdc ODB_FILE=$(HANDOFF_ODB) SDC_FILE=$< SDC_SCAN_FREE=0 SDC_OUT_FILE=$@ \
	SLOW_LIB_FILES="$(CORNER_LIBS_ss_100C_1v60)" SLOW_SPEF_FILE=$(word 3,$^) \
	FAST_LIB_FILES="$(CORNER_LIBS_ff_n40C_1v95)" FAST_SPEF_FILE=$(word 4,$^) \
	    $(call HANDOFF_RUN,sdc_$*)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# CI runs both revisions through detailed routing. Revision B takes its pins
# from revision A's final layout, so A runs to the end.
ci-flow:
	$(MAKE) REV=a final
	$(MAKE) REV=b route

# Late paths of a saved stage summed by unit, as in make timing STAGE=3_place
STAGE ?= 3_place

timing:
	mkdir -p $(BUILD)/reports
	SLOW_LIB_FILES="$(SLOW_LIB) $(wildcard $(BUILD)/views/*_slow.lib)" \
	FAST_LIB_FILES="$(FAST_LIB) $(wildcard $(BUILD)/views/*_fast.lib)" \
	ODB_FILE=$(RESULTS)/$(STAGE).odb SDC_FILE=$(RESULTS)/$(STAGE).sdc SDC_SCAN_FREE=1 \
	PATHS_FILE=$(BUILD)/reports/$(STAGE)_paths.tsv \
	    $(LAYOUT_RUN) $(PATHS_SCRIPT) > $(BUILD)/reports/$(STAGE)_timing.txt
	tclsh scripts/unit_paths.tcl $(BUILD)/reports/$(STAGE)_paths.tsv >> $(BUILD)/reports/$(STAGE)_timing.txt
	grep -v "^\[INFO" $(BUILD)/reports/$(STAGE)_timing.txt

# Worst setup and hold of a saved stage in both modes at both sign-off
# corners, one session each, as in make stage-slack STAGE=4_cts. A routed
# stage is extracted with the corner's rules, an earlier one estimated from
# placement. Every session's figures are gathered in one file.
SLACK_SESSIONS = $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(mode).$(corner)))
SLACK_DIR      = $(BUILD)/reports/slack_$(STAGE)

stage-slack:
	rm -rf $(SLACK_DIR)
	mkdir -p $(SLACK_DIR)
	$(MAKE) --no-print-directory REV=$(REV) STAGE=$(STAGE) -j 4 \
	    $(addprefix $(SLACK_DIR)/,$(addsuffix .log,$(SLACK_SESSIONS)))
	cat $(addprefix $(SLACK_DIR)/,$(addsuffix .log,$(SLACK_SESSIONS))) | grep '^SLACK ' > $(SLACK_DIR)/figures.txt
	cat $(SLACK_DIR)/figures.txt

$(SLACK_DIR)/%.log:
	MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) SDC_FILE=constraints/posadas_$(basename $*).sdc SDC_SCAN_FREE=0 \
	LIB_FILES="$(CORNER_LIBS_$(subst .,,$(suffix $*)))" ODB_FILE=$(RESULTS)/$(STAGE).odb \
	$(if $(filter 5_% 6_%,$(STAGE)),RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(RCX_$(subst .,,$(suffix $*))).calibre EXTRACT_ARGS="$(EXTRACT_ARGS)" SPEF_FILE=$(SLACK_DIR)/$*.spef) \
	    $(LAYOUT_RUN_SLACK) scripts/stage_slack.tcl > $@ 2>&1 || (tail -20 $@; exit 1)

equivalence:
	$(call EQUIV_RUN,$(RESULTS)/6_final.v,$(BUILD)/equivalence,$(BUILD_A)/synth_stages)

# Antenna ratios measured on a revision's final GDS, with the metal that a
# router short joins to a net and the metal and gates inside the SRAMs, which
# the sign-off antenna check does not see (it reads the database's nets one at
# a time, and a macro through its LEF). Fails while any island is over its
# ratio. The case target checks the measurement on three drawn gates.
TECH_LEF         := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
GDS_PYTHON       := $(or $(PYTHON_EXE),python3)
GDS_ANTENNA_JOBS ?= 6

gds-antenna:
	mkdir -p $(BUILD)/reports
	$(GDS_PYTHON) scripts/gds_antenna.py $(BUILD)/final.gds posadas $(TECH_LEF) \
	    $(BUILD)/reports/gds_antenna.tsv --jobs $(GDS_ANTENNA_JOBS)

gds-antenna-case:
	$(GDS_PYTHON) tests/cases/gds_antenna_case.py scripts/gds_antenna.py $(TECH_LEF) build/gds_antenna_case

# The whole sign-off: both revisions to GDS and hand-off views, the sign-off
# command at each level, then the project's own checks. Every step runs,
# whatever an earlier one gave; the target fails if any of them failed, and
# the last lines list each step's result. SIGNOFF_FLAGS passes options to the
# sign-off command, such as --record for a release run. The floorplan check
# reads the placed layout, because its utilization is the starting one, and
# repair after placement removes or renames about 15,000 synthesized cells.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = \
    "sign-off, revision A|signoff run $(SIGNOFF_FLAGS) signoff/posadas_a.toml" \
    "sign-off, revision B|signoff run $(SIGNOFF_FLAGS) signoff/posadas_b.toml" \
    "equivalence, revision A|$(MAKE) --no-print-directory REV=a equivalence" \
    "equivalence, revision B|$(MAKE) --no-print-directory REV=b equivalence" \
    "scan shift|tools/scan_shift_check.sh" \
    "reset X|tools/reset_x_check.sh" \
    "GDS antennas, revision A|$(MAKE) --no-print-directory REV=a gds-antenna" \
    "GDS antennas, revision B|$(MAKE) --no-print-directory REV=b gds-antenna" \
    "pin comparison|python3 scripts/compare_pins.py $(BUILD_A)/final.def build/posadas_b/final.def" \
    "floorplan check|python3 scripts/check_floorplan.py $(BUILD_A)/placed.def --revision a --config flow/config.mk --netlist $(BUILD_A)/synth.v"

signoff:
	$(MAKE) REV=a final
	$(MAKE) REV=b final
	$(MAKE) REV=a handoff
	$(MAKE) REV=b handoff
	@status=0; results=""; \
	for step in $(SIGNOFF_STEPS); do \
	    name=$${step%%|*}; command=$${step#*|}; \
	    echo "== $$name: $$command"; \
	    if eval "$$command"; then result=passed; else result=FAILED; status=1; fi; \
	    results="$$results$$name: $$result\n"; \
	done; \
	printf "== make signoff\n$$results"; exit $$status

# Placed cell area by logic region, as in the specification's region tables
regions:
	ODB_FILE=$(RESULTS)/3_place.odb $(LAYOUT_RUN) scripts/region_density.tcl | grep -v -e "^read " -e "^\[INFO" -e "^generated-by"

# Routing capacity and global route wire by region and by unit
budget:
	ODB_FILE=$(RESULTS)/5_1_grt.odb DEF_FILE=$(BUILD)/grt.def $(LAYOUT_RUN) scripts/write_def.tcl > /dev/null
	python3 scripts/wire_budget.py $(BUILD)/grt.def $(RESULTS)/route.guide --macro-lef $(wildcard $(BUILD)/views/*.lef)

picture:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final.def PNG_FILE=doc/posadas_$(REV).png \
	    MACRO_LEFS="$(wildcard $(BUILD)/views/*.lef)" openroad -exit -no_init -no_splash scripts/picture.tcl

FORCE:

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	scripts/ci.sh
