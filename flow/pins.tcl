# =============================================================================
# pins.tcl                   North and west pin placement
# =============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Centre of the nearest track of a layer, in um
proc on_track {layer_name position axis} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set wanted [expr {round($position * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $wanted) < abs($best - $wanted)} {
            set best $track
        }
    }
    return [expr {$best / double($dbu)}]
}

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------

# The periphery's order, west to east. Each bus is spread over its own
# span, which lies above the unit that drives or takes it.
set north_layer  met2
set east_limit   [expr {0.95 * $::env(POSADAS_WIDTH_A)}]
set north_buses [list \
    [concat [bus hit_data 48] hit_valid hit_ready]            $::env(POSADAS_NORTH_HIT) \
    [concat hist_ready hist_valid [bus hist_data 32]]         $::env(POSADAS_NORTH_HIST) \
    [concat event_ready event_valid [bus event_data 64]]      $::env(POSADAS_NORTH_EVENT)]

set north {}
set previous_end 0.0
foreach {ports span} $north_buses {
    lassign $span span_start span_end
    if {$span_start <= $previous_end || $span_end >= $east_limit - 20.0} {
        error "north span $span_start to $span_end um overlaps its neighbour or the line at $east_limit um"
    }
    set pitch [expr {($span_end - $span_start) / ([llength $ports] - 1)}]
    set index 0
    foreach port $ports {
        set x [on_track $north_layer [expr {$span_start + $index * $pitch}] x]
        place_pin -pin_name $port -layer $north_layer -location [list $x $die_height] \
            -force_to_die_boundary
        incr index
    }
    set north [concat $north $ports]
    set previous_end $span_end
}

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------

# South to north. Each chain's scan_in and scan_out sit together, and the
# clocks are near the middle of the edge.
set scan_south {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_north {}
for {set chain 8} {$chain < 15} {incr chain} {
    lappend scan_north "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set west [concat \
    $scan_south \
    [bus apb_addr 12] [bus apb_wdata 32] \
    apb_sel apb_enable apb_write presetn pclk \
    rst_n clk t0 \
    scan_en scan_mode \
    apb_ready apb_slverr [bus apb_rdata 32] \
    {scan_in[15]} {scan_out[15]} \
    $scan_north]

set west_layer  met3
set west_start  40.0
set west_pitch  [expr {($die_height - 2 * $west_start) / ([llength $west] - 1)}]

set index 0
foreach port $west {
    set y [on_track $west_layer [expr {$west_start + $index * $west_pitch}] y]
    place_pin -pin_name $port -layer $west_layer -location [list 0.0 $y] \
        -force_to_die_boundary
    incr index
}

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------

set placed [concat $north $west]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed $name] < 0} {
        error "port $name has no place on the north or west edge"
    }
}
