# =============================================================================
# scan_swap.tcl              Scan flip-flops and clock gate test enables
# =============================================================================

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]
set library  sky130_fd_sc_hd

# Plain flip-flop to its scan twin. Data, clock, reset and output pins keep
# their names, and SCE joins scan_en. SCD waits for the stitching.
set twins {
    dfxtp_1 sdfxtp_1  dfxtp_2 sdfxtp_2  dfxtp_4 sdfxtp_4
    dfrtp_1 sdfrtp_1  dfrtp_2 sdfrtp_2  dfrtp_4 sdfrtp_4
    dfstp_1 sdfstp_1  dfstp_2 sdfstp_2  dfstp_4 sdfstp_4
    dfrtn_1 sdfrtn_1
}

# -----------------------------------------------------------------------------
# Flip-flops
# -----------------------------------------------------------------------------

# The scan twin has two more pins, so the cell is made anew under the same
# name rather than swapped in place.
proc swap_to_twin {inst twin scan_en} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$term getMTerm] getName] $net
        }
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    $scan setOrient $orient
    $scan setLocation $x $y
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    set cell [string map [list ${library}__ {}] [$master getName]]
    if {[string match sdlclkp_* $cell] || [string match sdf* $cell]} {
        continue
    }
    if {![dict exists $twins $cell]} {
        error "[$inst getName] is a $cell, which has no scan twin"
    }
    swap_to_twin $inst [$db findMaster ${library}__[dict get $twins $cell]] $scan_en
    incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Gates that synthesis added have their test enable tied low. Joined to
# scan_en they stay open while the chains shift.
set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ${library}__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} {
        continue
    }
    if {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL"} {
            lappend ties $driver
        }
    }
    $enable disconnect
    $enable connect $scan_en
    incr joined
}

# Tie cells that now drive nothing
set removed 0
foreach tie [lsort -unique $ties] {
    set loads 0
    foreach term [$tie getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
    if {$loads == 0} {
        odb::dbInst_destroy $tie
        incr removed
    }
}

utl::info FLW 901 "Scan: $swapped flip-flops swapped, $joined clock gate test enables joined to scan_en, $removed tie cells removed."
