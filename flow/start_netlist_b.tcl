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

# -----------------------------------------------------------------------------
# Repair repeaters
# -----------------------------------------------------------------------------

# Revision A's repairs buffered its nets for revision A's placement. In the
# narrower outline the cells move, and those chains run across the die: the
# core reset reached its registers through 40 buffers in series (run 025).
# Every repeater that a repair added is taken out, so that revision B's own
# repairs buffer its nets again. Loads behind an odd number of inverters
# keep one inverter of their own. Port buffers stay, and so does a tree that
# reaches a port.
proc repair_repeater {inst} {
    return [expr {[regexp {^(rebuffer|load_slew|hold|split|wire|max_length|fanout)\d+$} [$inst getName]]
                  && [regexp {__(buf|clkbuf|inv|clkinv|bufinv|dlygate4sd\d|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]}]
}

proc repeater_inverting {inst} {
    return [regexp {__(clkinv|inv|bufinv)_} [[$inst getMaster] getName]]
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    error "[$inst getName] has no input"
}

set roots {}
foreach inst [$block getInsts] {
    if {![repair_repeater $inst]} {
        continue
    }
    set net [[input_term $inst] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![repair_repeater [$driver getInst]]} {
        dict set roots [$net getName] $net
    }
}

set stripped 0
set kept_trees 0
set added_inverters 0
dict for {name root} $roots {
    set repeaters {}
    set loads {}
    set reaches_port 0
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {$net ne $root && [llength [$net getBTerms]]} {
            set reaches_port 1
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[repair_repeater $inst]} {
                lappend repeaters $inst
                set out [[output_term $inst] getNet]
                if {$out ne "NULL"} {
                    lappend pending [list $out [expr {$parity + [repeater_inverting $inst]}]]
                }
            } elseif {$net ne $root} {
                lappend loads [list $term [expr {$parity % 2}]]
            }
        }
    }
    if {$reaches_port} {
        incr kept_trees
        continue
    }

    set inverted_net ""
    foreach load $loads {
        lassign $load term odd
        $term disconnect
        if {!$odd} {
            $term connect $root
            continue
        }
        if {$inverted_net eq ""} {
            incr added_inverters
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] polarity_$added_inverters]
            set inverted_net [odb::dbNet_create $block polarity_net_$added_inverters]
            [$inverter findITerm A] connect $root
            [$inverter findITerm Y] connect $inverted_net
        }
        $term connect $inverted_net
    }
    foreach inst $repeaters {
        set net [[output_term $inst] getNet]
        odb::dbInst_destroy $inst
        incr stripped
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
utl::info FLW 911 "Removed $stripped repair repeaters from [dict size $roots] nets, added $added_inverters inverters for odd loads, kept $kept_trees trees that reach a port."

write_verilog $::env(NETLIST_FILE)
