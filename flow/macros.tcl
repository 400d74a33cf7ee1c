# =============================================================================
# macros.tcl                 SRAM tiers, keep-outs and unit regions
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc microns {value} {
    return [expr {round($value * 200) / 200.0}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set pixel_banks [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
set hist_banks  [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $pixel_banks] != 4 || [llength $hist_banks] != 8} {
    error "expected 4 pixel-store and 8 histogram banks, found\
        [llength $pixel_banks] and [llength $hist_banks]"
}
lassign $pixel_banks pix0 pix1 pix2 pix3
lassign $hist_banks hist0 hist1 hist2 hist3 hist4 hist5 hist6 hist7

# -----------------------------------------------------------------------------
# Arrangement
# -----------------------------------------------------------------------------

# Revision B's core edge bounds every macro and its keep-out, so that
# revision B moves standard cells only.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set east_limit [expr {$::env(POSADAS_CORE_EAST_B) - $halo_x}]
set tier_gap   $::env(POSADAS_TIER_GAP)
set channels   $::env(POSADAS_CHANNELS)
set grid_step   6.9
set grid_offset 0.8

# Each tier is a list of bank and orientation, west to east, and ends at
# the east limit. A histogram bank uses port 0 only, so it faces the
# channel that holds its wrapper. A pixel-store bank faces its port 0 face
# (south in R0) to the builder and its port 1 face to the lanes. The
# histogram readout bus runs from bank to bank in bank order, so the upper
# histogram tier runs east to west.
switch $::env(POSADAS_ARRANGEMENT) {
    stacked {
        set tiers [list \
            [list $hist0 MX $hist1 MX $hist2 MX $hist3 MX] \
            [list $hist7 R0 $hist6 R0 $hist5 R0 $hist4 R0] \
            [list $pix0 R0 $pix1 R0 $pix2 R0 $pix3 R0]]
        set tier_east [list $east_limit $east_limit \
            [expr {$east_limit - $::env(POSADAS_PIXEL_EAST_SIDE)}]]
        set lift {0 0 0}
    }
    tiers {
        set tiers [list \
            [list $pix0 MX $hist0 MX $hist1 MX $hist2 MX] \
            [list $pix1 R0 $hist3 R0 $hist4 R0 $hist5 R0] \
            [list $pix2 R0 $pix3 R0 $hist6 R0 $hist7 R0]]
        set tier_east [list $east_limit $east_limit $east_limit]
        # pix0's port 1 face looks south, onto a band above the core edge
        set lift {39.0 0 0}
    }
    default {
        error "POSADAS_ARRANGEMENT is $::env(POSADAS_ARRANGEMENT), not stacked or tiers"
    }
}

# Bottom edge, at or above floor, that puts the top edge just above a
# multiple of the grid step. Tops so placed let the router reach the met4
# pins along the macro's top face without overflow.
proc tier_bottom {floor height} {
    global grid_step grid_offset
    set step [expr {int(ceil(($floor + $height - $grid_offset) / $grid_step - 1e-9))}]
    return [microns [expr {$step * $grid_step + $grid_offset - $height}]]
}

proc size_of {name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[$block findInst $name] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set floor $core_y
set boxes {}
for {set tier_index 0} {$tier_index < 3} {incr tier_index} {
    set tier [lindex $tiers $tier_index]
    set width [expr {-$tier_gap}]
    foreach {name orient} $tier {
        set width [expr {$width + [lindex [size_of $name] 0] + $tier_gap}]
    }
    set x [expr {[lindex $tier_east $tier_index] - $width}]
    set tier_top 0.0
    set row {}
    foreach {name orient} $tier {
        lassign [size_of $name] width height
        set lifted [expr {$floor + [lindex $lift $tier_index]}]
        if {$tier_index == 0 && $lifted == $core_y} {
            set y $core_y
        } else {
            set y [tier_bottom $lifted $height]
        }
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation [expr {round([microns $x] * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "macro %-48s %-3s at %9.3f %9.3f top %9.3f" $name $orient $x $y [expr {$y + $height}]]
        lappend row [list [microns $x] $y [microns [expr {$x + $width}]] [expr {$y + $height}]]
        set x [expr {$x + $width + $tier_gap}]
        set tier_top [expr {max($tier_top, $y + $height)}]
    }
    lappend boxes $row
    if {$tier_index < 2} {
        set floor [expr {$tier_top + [lindex $channels $tier_index]}]
    }
}

if {[lindex [lindex [lindex $boxes 0] 0] 0] < $core_x + $halo_x} {
    error "tier 1 does not fit west of the east limit"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# The gaps inside a tier carry the banks' edge pins and take no cells.
proc blockage {x1 y1 x2 y2 {density 0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$density > 0} {
        $blockage setMaxDensity $density
    } else {
        $blockage setSoft
    }
}

foreach row $boxes {
    for {set index 1} {$index < [llength $row]} {incr index} {
        lassign [lindex $row [expr {$index - 1}]] west_x1 west_y1 west_x2 west_y2
        lassign [lindex $row $index] east_x1 east_y1 east_x2 east_y2
        blockage $west_x2 [expr {max($west_y1, $east_y1)}] \
                 $east_x1 [expr {min($west_y2, $east_y2)}]
    }
}

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------

# Each region is a guide: its units must stay inside it, and other cells
# may use what is left. The edges come from the arrangement above.
proc tier_west {row} { return [lindex [lindex $row 0] 0] }
proc tier_east {row} { return [lindex [lindex $row end] 2] }
proc tier_top {row} {
    set top 0.0
    foreach box $row { set top [expr {max($top, [lindex $box 3])}] }
    return $top
}
proc tier_bottom_edge {row} {
    set bottom 1e9
    foreach box $row { set bottom [expr {min($bottom, [lindex $box 1])}] }
    return $bottom
}

set core_east [expr {[$core xMax] / double($dbu)}]
set region_boxes {}
switch $::env(POSADAS_ARRANGEMENT) {
    stacked {
        # Builder and ingress west of the pixel banks' middle, under the hit
        # pins; lanes east of it, between the port 1 faces and the event
        # pins; the histogram in the channel that its banks face.
        set split [expr {[tier_west [lindex $boxes 2]] + $::env(POSADAS_BUILDER_REACH)}]
        dict set region_boxes builder [list $core_x $core_y $split $core_top]
        dict set region_boxes lanes   [list $split [tier_top [lindex $boxes 1]] $core_east $core_top]
        dict set region_boxes banks   [list [tier_west [lindex $boxes 0]] [tier_top [lindex $boxes 0]] \
                                            $core_east [tier_bottom_edge [lindex $boxes 1]]]
    }
    tiers {
        set split [expr {[tier_west [lindex $boxes 0]] + $::env(POSADAS_BUILDER_REACH)}]
        dict set region_boxes builder [list $core_x $core_y $split $core_top]
        dict set region_boxes lanes   [list [tier_west [lindex $boxes 0]] [tier_top [lindex $boxes 0]] \
                                            $core_east $core_top]
        dict set region_boxes banks   [list [tier_west [lindex $boxes 0]] [tier_top [lindex $boxes 0]] \
                                            $core_east [tier_bottom_edge [lindex $boxes 2]]]
    }
}

# Units by instance path. Pin-side registers stay free, since they belong
# beside their pins.
set members {
    builder {u_cluster_builder. u_hit_ingress.}
    lanes   {g_lane}
    banks   {u_histogram.g_bank}
}

if {!$::env(POSADAS_UNIT_REGIONS)} {
    set members {}
}

foreach {region_name prefixes} $members {
    lassign [dict get $region_boxes $region_name] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                              [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $region_name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[string match *u_pins* $name] || [string match *.pin_* $name]} {
            continue
        }
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "region %-8s %8.1f %8.1f %8.1f %8.1f  %6d cells" $region_name $x1 $y1 $x2 $y2 $count]
}
