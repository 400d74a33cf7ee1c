# =============================================================================
# handoff_views.tcl          Abstract, parasitics, timing views and SDC
# =============================================================================

set step $::env(HANDOFF_STEP)
if {$step ni {lef spef model sdc}} {
    error "HANDOFF_STEP is $step, not one of lef, spef, model or sdc"
}

# Port budgets count from the registers' mean clock arrival, which the
# constraints measure only when the tree is marked as built.
proc read_mode_constraints {path drive} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {$drive eq "without_drive"} {
        regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text
    }
    set ::clock_tree_built 1
    uplevel #0 $text
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$step eq "lef"} {
    read_db $::env(ODB_FILE)
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$step eq "spef"} {
    read_db $::env(ODB_FILE)
    define_process_corner -ext_model_index 0 $::env(CORNER)

    # The router left shorts in this layout and extraction stops at them by
    # default. EXTRACT_ARGS keeps them, so that every corner is written, and
    # the parasitics of the shorted nets are estimates until routing closes.
    extract_parasitics \
        -ext_model_file $::env(RCX_RULES) \
        {*}$::env(EXTRACT_ARGS)
    write_spef $::env(SPEF_FILE)
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes
# the slow corner's clock-to-output. The drive lines are dropped, since the
# model would otherwise count the port's driving cell into every arc.
if {$step eq "model"} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(ODB_FILE)
    read_spef $::env(SPEF_FILE)
    read_mode_constraints $::env(SDC_FILE) without_drive

    report_parasitic_annotation
    report_worst_slack -max
    report_worst_slack -min

    write_timing_model \
        -library_name posadas_$::env(CORNER) \
        -cell_name posadas \
        $::env(MODEL_FILE)
}

# -----------------------------------------------------------------------------
# Resolved constraints
# -----------------------------------------------------------------------------

# The reference registers of the port budgets are chosen at both sign-off
# corners together, as the flow chooses them.
if {$step eq "sdc"} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $::env(ODB_FILE)
    read_spef -corner slow $::env(SLOW_SPEF_FILE)
    read_spef -corner fast $::env(FAST_SPEF_FILE)
    read_mode_constraints $::env(SDC_FILE) with_drive

    write_sdc $::env(SDC_OUT_FILE)

    # The driving cells come out with the slow library's name, which a
    # timing run at another corner does not load, so they name the cell alone.
    set channel [open $::env(SDC_OUT_FILE) r]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

    # The SRAM derates name this flow's own copies of the SRAM views, one
    # line for each corner, which match nothing where the kit's views are
    # read. They name the cell in any library, once.
    regsub -all -line {\[get_lib_cells \{[^/\}]+/(sky130_sram_[^\}]+)\}\]} $text {[get_lib_cells */\1]} text
    set kept {}
    set seen [dict create]
    foreach line [split $text "\n"] {
        if {[string match {set_timing_derate*get_lib_cells*} $line]} {
            if {[dict exists $seen $line]} {
                continue
            }
            dict set seen $line 1
        }
        lappend kept $line
    }
    set channel [open $::env(SDC_OUT_FILE) w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
