# =============================================================================
# scan_stitch.tcl            Scan chains stitched by placed location
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set apb_chain   15

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------

# The pins are fixed, so the flow places nothing before this step. A quick
# placement gives the locations that the chains follow; the timing-driven
# placement after this starts again from the centre.
global_placement -density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Flip-flops by clock domain
# -----------------------------------------------------------------------------

proc domain_flops {clock_name} {
    set names {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match *sdf* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

set core_flops [domain_flops clk]
set apb_flops  [domain_flops pclk]

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {[llength $core_flops] + [llength $apb_flops] != $scan_total} {
    error "[llength $core_flops] clk and [llength $apb_flops] pclk flip-flops, of $scan_total"
}

# -----------------------------------------------------------------------------
# Ordering units
# -----------------------------------------------------------------------------

# A synchronizer's first stage is followed at once by its second, so that
# it feeds nothing but that flip-flop and no chain ends on it.
proc ordering_units {names} {
    set block [ord::get_db_block]
    set pending [lsort $names]
    set units {}
    set taken {}
    foreach name $pending {
        if {[dict exists $taken $name]} {
            continue
        }
        set unit [list $name]
        set plain [string map {\\ {}} $name]
        set first [string first {stage[0]} $plain]
        if {$first >= 0} {
            set prefix "[string range $plain 0 [expr {$first - 1}]]stage\[1\]"
            foreach other $pending {
                if {[string first $prefix [string map {\\ {}} $other]] == 0} {
                    lappend unit $other
                    dict set taken $other 1
                    break
                }
            }
        }
        foreach member $unit {
            dict set taken $member 1
        }
        set box [[$block findInst $name] getBBox]
        lappend units [list [$box xMin] [$box yMin] $unit]
    }
    return $units
}

# Units of one band, east along its lower half and back west along its
# upper half, so that a chain starts and ends at the west pins.
proc band_order {units} {
    set by_y [lsort -integer -index 1 $units]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
    set order {}
    foreach unit [concat $lower $upper] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

# Bands of equal flip-flop count from south to north, one chain each
proc split_bands {units count} {
    set by_y [lsort -integer -index 1 $units]
    set total 0
    foreach unit $by_y {
        incr total [llength [lindex $unit 2]]
    }
    set chains {}
    set band {}
    set in_band 0
    set done 0
    foreach unit $by_y {
        lappend band $unit
        incr in_band [llength [lindex $unit 2]]
        set target [expr {round(double($total) * ([llength $chains] + 1) / $count) - $done}]
        if {$in_band >= $target && [llength $chains] < $count - 1} {
            lappend chains [band_order $band]
            incr done $in_band
            set band {}
            set in_band 0
        }
    }
    lappend chains [band_order $band]
    return $chains
}

set chains [split_bands [ordering_units $core_flops] $core_chains]
lappend chains [band_order [ordering_units $apb_flops]]

foreach order $chains {
    if {[string first {stage[0]} [string map {\\ {}} [lindex $order end]]] >= 0} {
        error "a chain ends on the synchronizer stage [lindex $order end]"
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

# A kept register that nothing reads has no output net yet
set ::new_nets 0
proc output_net {inst} {
    set block [ord::get_db_block]
    set term  [$inst findITerm Q]
    set net   [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_$::new_nets"]
        incr ::new_nets
        $term connect $net
    }
    return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set report     [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first .. last"]

set index 0
foreach order $chains {
    set clock [expr {$index == $apb_chain ? "pclk" : "clk"}]

    # scan_in to the first flip-flop
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous NULL
    foreach name $order {
        set inst [$block findInst $name]
        set data [$inst findITerm SCD]
        $data disconnect
        if {$previous eq "NULL"} {
            $data connect $scan_in
        } else {
            $data connect [output_net $previous]
        }
        set previous $inst
    }

    # Last flip-flop to scan_out through a buffer of its own, since its
    # output may already drive a port
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [output_net $previous]
    [$buffer findITerm X] connect $out_net
    set box [$previous getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    # The tie cell that held scan_out low
    if {$old_net ne "NULL"} {
        set driver [$old_net getFirstDriverInst]
        if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
        }
    }

    puts $chain_file "chain $index $clock [llength $order]"
    foreach name $order {
        puts $chain_file "  $name"
    }
    puts $report [format "%-6d %-6s %7d  %s .. %s" $index $clock [llength $order] \
        [lindex $order 0] [lindex $order end]]
    incr index
}
close $chain_file
close $report

global_connect

# The scan-stitched netlist that revision B starts from
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_1_scan.v
