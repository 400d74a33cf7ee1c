# =============================================================================
# reset_tree.tcl             Placed buffer trees for the reset nets
# =============================================================================

# A reset net reaches over 2,000 registers across the die. Buffered along
# its Steiner tree, the farthest register sat behind 40 buffers in series
# and missed recovery by 2.3 to 4.7 ns (runs 025, 026). The loads of each
# large reset net are split by place into quarters, three levels deep, and
# each group gets a buffer at its centre, so that no register is more than
# three buffers from the synchronizer. Timing repair sizes them and buffers
# the longer wires between them.
set ::reset_min_loads 256
set ::reset_leaf_loads 48
set ::reset_buffer sky130_fd_sc_hd__buf_8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc async_pin {term} {
    return [expr {[[$term getMTerm] getName] in {RESET_B SET_B}}]
}

proc term_xy {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        lassign $item term x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $items]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Halves a list of {term x y} at the median of the given axis
proc halves {items axis} {
    set index [expr {$axis eq "x" ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Builds the tree below one group and returns the input of its buffer as
# {term x y}
proc reset_group {items level} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $items] > $::reset_leaf_loads && $level < 3} {
        set children {}
        foreach half [halves $items x] {
            foreach quarter [halves $half y] {
                if {[llength $quarter]} {
                    lappend children [reset_group $quarter [expr {$level + 1}]]
                }
            }
        }
        set items $children
    }

    lassign [centre $items] x y
    set pins {}
    foreach item $items {
        set term [lindex $item 0]
        lappend pins [sta::db_to_sta_pin $term]
    }
    set inst [insert_buffer -buffer_cell $::reset_buffer -load_pins $pins \
                  -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                  -buffer_name reset_tree -net_name reset_tree]
    set term [[sta::sta_to_db_inst $inst] findITerm A]
    return [list $term $x $y]
}

# Buffers that earlier steps put on a reset net were chosen before the
# cells had places, so each drives registers all over the die. They are
# taken out first.
proc plain_buffer {inst} {
    return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc buffer_cone {net} {
    set buffers {}
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[plain_buffer $inst] && [llength [[[$inst findITerm X] getNet] getBTerms]] == 0} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $term
            }
        }
    }
    return [list $buffers $loads]
}

set roots {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [plain_buffer [$driver getInst]]} {
        continue
    }
    set async 0
    foreach term [lindex [buffer_cone $net] 1] {
        incr async [async_pin $term]
    }
    if {$async >= $::reset_min_loads} {
        lappend roots [list $net $async]
    }
}

set built 0
foreach root $roots {
    lassign $root net async
    lassign [buffer_cone $net] buffers loads

    foreach term $loads {
        if {[$term getNet] ne $net} {
            $term disconnect
            $term connect $net
        }
    }
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$out getITerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }

    set items {}
    foreach term $loads {
        lappend items [concat [list $term] [term_xy $term]]
    }
    foreach half [halves $items x] {
        foreach quarter [halves $half y] {
            reset_group $quarter 1
        }
    }
    utl::info FLW 912 "Reset net [$net getName]: [llength $loads] loads, $async of them set or reset pins, [llength $buffers] buffers replaced by a tree of four groups."
    incr built
}
utl::info FLW 913 "$built reset nets given placed trees."
