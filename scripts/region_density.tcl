# =============================================================================
# region_density.tcl         Placed cell area by logic region
# =============================================================================

# The regions are those of the specification's floorplan (section 14.4),
# found from the SRAM tiers of the database. Each cell counts in the region
# that holds its centre.
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# Macros by tier, south to north
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set tiers {}
foreach box [lsort -real -index 1 $macros] {
    if {[llength $tiers] && abs([lindex $box 1] - [lindex [lindex [lindex $tiers end] 0] 1]) < 100.0} {
        lset tiers end [concat [lindex $tiers end] [list $box]]
    } else {
        lappend tiers [list $box]
    }
}
if {[llength $tiers] != 3} {
    error "found [llength $tiers] SRAM tiers, not 3"
}

proc span {boxes index function} {
    set values {}
    foreach box $boxes {
        lappend values [lindex $box $index]
    }
    return [tcl::mathfunc::$function {*}$values]
}

# Regions of the stacked arrangement: the two histogram tiers and the
# pixel-store tier with the channels between them, and the logic blocks
# beside the tiers
set tier1 [lindex $tiers 0]
set tier2 [lindex $tiers 1]
set tier3 [lindex $tiers 2]
set regions [list \
    "west strip"   [list $core_x1 $core_y1 [span $tier1 0 min] [span $tier2 3 max]] \
    "hist channel" [list [span $tier1 0 min] [span $tier1 3 max] [span $tier1 2 max] [span $tier2 1 min]] \
    "channel 2-3"  [list $core_x1 [span $tier2 3 max] $core_x2 [span $tier3 1 min]] \
    "west side"    [list $core_x1 [span $tier3 1 min] [span $tier3 0 min] [span $tier3 3 max]] \
    "east side"    [list [span $tier3 2 max] [span $tier3 1 min] $core_x2 [span $tier3 3 max]] \
    "north band"   [list $core_x1 [span $tier3 3 max] $core_x2 $core_y2] \
    "east strip"   [list [span $tier1 2 max] $core_y1 $core_x2 [span $tier2 3 max]]]

# Free area and cell area
set macro_area 0.0
foreach box $macros {
    lassign $box x1 y1 x2 y2
    set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set total_free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $macro_area}]

set cells {}
set total_cells 0.0
foreach {name box} $regions {
    dict set cells $name 0.0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    set total_cells [expr {$total_cells + $area}]
    foreach {name region} $regions {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict set cells $name [expr {[dict get $cells $name] + $area}]
            break
        }
    }
}

# Table
set line [format "%-12s  %8s  %9s  %7s" ============ ======== ========= =======]
puts $line
puts [format "%-12s  %8s  %9s  %7s" Region "Free mm2" "Cells mm2" Density]
puts $line
set other_free $total_free
set other_cells $total_cells
foreach {name region} $regions {
    lassign $region x1 y1 x2 y2
    set free [expr {max(0.0, ($x2 - $x1) * ($y2 - $y1))}]
    set used [dict get $cells $name]
    set other_free [expr {$other_free - $free}]
    set other_cells [expr {$other_cells - $used}]
    puts [format "%-12s  %8.3f  %9.3f  %6.1f%%" $name [expr {$free / 1e6}] [expr {$used / 1e6}] [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}
puts [format "%-12s  %8.3f  %9.3f  %6.1f%%" other [expr {$other_free / 1e6}] [expr {$other_cells / 1e6}] [expr {100.0 * $other_cells / $other_free}]]
puts [format "%-12s  %8.3f  %9.3f  %6.1f%%" total [expr {$total_free / 1e6}] [expr {$total_cells / 1e6}] [expr {100.0 * $total_cells / $total_free}]]
puts $line
