# =============================================================================
# cts_post.tcl               SRAM clocks, constraints and repair after CTS
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Nets of the tree below the clock's source net, through buffers and
# inverters only, that reach flip-flop clock pins directly
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set master [[$term getInst] getMaster]
            set cell [$master getName]
            if {[string match *__sdf* $cell]} {
                set is_leaf 1
            } elseif {[regexp {__(clkbuf|clkdlybuf|buf|clkinv|inv)} $cell]} {
                foreach out [[$term getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set hung 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set term [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [$term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best NULL
    set best_distance 0
    foreach net [leaf_nets [$block findNet $net_name]] {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf of the $net_name tree for $inst_name/$pin_name"
    }
    $term connect $best

    # A buffer beside the leaf's driver takes the wire to the macro, which
    # would otherwise slow the clock edge at every register of that leaf.
    set driver_box [[$best getFirstDriverInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -load_pins [list "$inst_name/$pin_name"] \
        -location [list [expr {[$driver_box xMin] / double($dbu)}] [expr {[$driver_box yMin] / double($dbu)}]] \
        -buffer_name sram_clkbuf -net_name sram_clk
    incr hung
}
utl::info FLW 903 "$hung SRAM clock pins hung on the nearest register leaf, each behind a buffer."

# -----------------------------------------------------------------------------
# Constraints with the tree built
# -----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which the SDC
# finds only once the tree exists.
set ::clock_tree_built 1
source $::env(POSADAS_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
