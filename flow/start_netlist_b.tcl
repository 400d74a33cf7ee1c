# =============================================================================
# start_netlist_b.tcl        Revision B's netlist from revision A's layout
# =============================================================================

# Revision B takes revision A's final netlist with every logic cell, size,
# buffer and scan connection as it stands. The cells that revision B's own
# layout puts back are taken out: taps, fill and antenna diodes, and the
# clock tree, whose sinks go back onto the net that fed the tree.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Physical cells
# -----------------------------------------------------------------------------

set physical 0
foreach inst [$block getInsts] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree is every buffer and inverter reached from a clock port or a
# clock gate's output through buffers and inverters alone. Timing repair
# also swapped some of the tree's buffers for inverter pairs, so the cells
# are found by connection, not by name.
proc repeater {inst} {
    return [regexp {__(clkbuf|clkdlybuf4s\d+|clkinv|clkinvlp|buf|inv|bufinv)_\d+$} [[$inst getMaster] getName]]
}

proc inverting {inst} {
    return [regexp {__((clk)?inv(lp)?|bufinv)_} [[$inst getMaster] getName]]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "[$inst getName] has no output"
}

set roots {}
foreach port {clk pclk} {
    lappend roots [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend roots $net
        }
    }
}

# Each sink below the tree, with the net that feeds the tree and the number
# of inverters between them
set tree {}
set moves {}
foreach root $roots {
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[repeater $inst]} {
                lappend tree $inst
                set out [[output_term $inst] getNet]
                if {$out ne "NULL"} {
                    lappend pending [list $out [expr {$parity + [inverting $inst]}]]
                }
            } elseif {$net ne $root} {
                if {$parity % 2} {
                    error "[$inst getName]/[[$term getMTerm] getName] sits behind an odd number of inverters of the tree"
                }
                lappend moves [list $term $root]
            }
        }
    }
}

foreach move $moves {
    lassign $move term root
    $term disconnect
    $term connect $root
}
foreach inst $tree {
    set net [[output_term $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 910 "Removed $physical physical cells and [llength $tree] tree cells; [llength $moves] sinks moved to the tree's root nets."

write_verilog $::env(NETLIST_FILE)
