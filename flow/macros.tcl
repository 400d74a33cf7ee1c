# =============================================================================
# macros.tcl                 SRAM tiers against the south edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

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

# -----------------------------------------------------------------------------
# Tiers, west to east
# -----------------------------------------------------------------------------

# Each entry is a bank and its orientation. A histogram bank uses port 0
# only, so it faces the channel that carries the update pipeline: tier 1
# and tier 2 face channel 1-2, and tier 3 faces channel 2-3, which is
# nearer to that pipeline than the north band.
set tiers [list \
    [list [lindex $pixel_banks 0] MX [lindex $hist_banks 0] MX \
          [lindex $hist_banks 1] MX [lindex $hist_banks 2] MX] \
    [list [lindex $pixel_banks 1] R0 [lindex $hist_banks 3] R0 \
          [lindex $hist_banks 4] R0 [lindex $hist_banks 5] R0] \
    [list [lindex $pixel_banks 2] R0 [lindex $pixel_banks 3] R0 \
          [lindex $hist_banks 6] R0 [lindex $hist_banks 7] R0]]

set west_block   $::env(POSADAS_WEST_BLOCK)
set tier_gap     $::env(POSADAS_TIER_GAP)
set under_pix0   39.0
set channels     [list $::env(POSADAS_CHANNEL_12) $::env(POSADAS_CHANNEL_23)]
set grid_step    6.9
set grid_offset  0.8

# Bottom edge, at or above floor, that puts the top edge just above a
# multiple of the grid step. Tops so placed let the router reach the met4
# pins along the macro's top face without overflow.
proc tier_bottom {floor height} {
    global grid_step grid_offset
    set step [expr {int(ceil(($floor + $height - $grid_offset) / $grid_step - 1e-9))}]
    return [microns [expr {$step * $grid_step + $grid_offset - $height}]]
}

set floor $core_y
set tier_index 0
foreach tier $tiers {
    set x [expr {$core_x + $west_block}]
    set tier_top 0.0
    foreach {name orient} $tier {
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]

        # Tier 1 histogram banks sit on the core edge, and pix0 above a
        # channel for its port 1 face.
        if {$tier_index == 0 && [string match *1kbyte* [$master getName]]} {
            set y [tier_bottom [expr {$floor + $under_pix0}] $height]
        } elseif {$tier_index == 0} {
            set y $floor
        } else {
            set y [tier_bottom $floor $height]
        }

        $inst setOrient $orient
        $inst setLocation [expr {round([microns $x] * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "macro %-48s %-3s at %9.3f %9.3f top %9.3f" $name $orient $x $y [expr {$y + $height}]]

        set x [expr {$x + $width + $tier_gap}]
        set tier_top [expr {max($tier_top, $y + $height)}]
    }
    if {$tier_index < 2} {
        set floor [expr {$tier_top + [lindex $channels $tier_index]}]
    }
    incr tier_index
}

# -----------------------------------------------------------------------------
# East limit of revision A
# -----------------------------------------------------------------------------

# Revision B removes the east 5% of the width, so every macro and its halo
# must end west of that line.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set east_limit [expr {0.95 * $::env(POSADAS_WIDTH_A)}]
foreach name [concat $pixel_banks $hist_banks] {
    set east [expr {[[[$block findInst $name] getBBox] xMax] / double($dbu) + $halo_x}]
    if {$east > $east_limit} {
        error "$name ends at $east um, east of the line at $east_limit um"
    }
}

# -----------------------------------------------------------------------------
# Channels and bands
# -----------------------------------------------------------------------------

# Logic packed into a strip 60 to 70 um high can route its own nets only
# along the strip, on met1 and met3, and the strips also carry every route
# between the west block and the east. The channels, the band under pix0
# and the north band are therefore held to a low density, which leaves
# room for the bank and pin registers that belong there. The gaps inside a
# tier carry only address and control routes and take no logic.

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

set strip_density $::env(POSADAS_STRIP_DENSITY)
set core_top [expr {[$core yMax] / double($dbu)}]

set boxes {}
foreach tier $tiers {
    set row {}
    foreach {name orient} $tier {
        set box [[$block findInst $name] getBBox]
        lappend row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    lappend boxes $row
}

# Gaps inside a tier
foreach row $boxes {
    for {set index 1} {$index < [llength $row]} {incr index} {
        lassign [lindex $row [expr {$index - 1}]] west_x1 west_y1 west_x2 west_y2
        lassign [lindex $row $index] east_x1 east_y1 east_x2 east_y2
        blockage $west_x2 [expr {max($west_y1, $east_y1)}] \
                 $east_x1 [expr {min($west_y2, $east_y2)}]
    }
}

# Band under pix0
lassign [lindex [lindex $boxes 0] 0] pix0_x1 pix0_y1 pix0_x2 pix0_y2
blockage $pix0_x1 $core_y $pix0_x2 $pix0_y1 $strip_density

# Channels between tiers, from the west end of the tiers to the east end
# of the longer tier
for {set tier_index 0} {$tier_index < 2} {incr tier_index} {
    set lower [lindex $boxes $tier_index]
    set upper [lindex $boxes [expr {$tier_index + 1}]]
    set bottom 0.0
    foreach box $lower {
        set bottom [expr {max($bottom, [lindex $box 3])}]
    }
    set top 1e9
    foreach box $upper {
        set top [expr {min($top, [lindex $box 1])}]
    }
    set west_x [lindex [lindex $lower 0] 0]
    set east_x [expr {max([lindex [lindex $lower end] 2], [lindex [lindex $upper end] 2])}]
    blockage $west_x $bottom $east_x $top $strip_density
}

# North band over tier 3, as far east as the tiers below it reach
set north_bottom 0.0
foreach box [lindex $boxes 2] {
    set north_bottom [expr {max($north_bottom, [lindex $box 3])}]
}
set north_east [lindex [lindex [lindex $boxes 1] end] 2]
blockage [lindex [lindex [lindex $boxes 2] 0] 0] $north_bottom $north_east $core_top $strip_density
