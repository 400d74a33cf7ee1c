# =============================================================================
# pins_from_def.tcl          Signal pins copied from a placed DEF
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $::env(POSADAS_PIN_DEF) r]
set text [read $channel]
close $channel

set start [string first "\nPINS " $text]
set end   [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
    error "no PINS section in $::env(POSADAS_PIN_DEF)"
}

# A pin's rectangle is given around its placed point and turns with its
# orientation
proc turn {orient x y} {
    switch $orient {
        N  { return [list $x $y] }
        S  { return [list [expr {-$x}] [expr {-$y}]] }
        W  { return [list [expr {-$y}] $x] }
        E  { return [list $y [expr {-$x}]] }
        FN { return [list [expr {-$x}] $y] }
        FS { return [list $x [expr {-$y}]] }
        FW { return [list $y $x] }
        FE { return [list [expr {-$y}] [expr {-$x}]] }
    }
    error "unknown pin orientation $orient"
}

set placed 0
foreach entry [lrange [split [string range $text $start $end] ";"] 1 end] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
        continue
    }
    if {[regexp {\+\s*USE\s+(POWER|GROUND)} $entry]} {
        continue
    }
    if {![regexp {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
              $entry -> layer x1 y1 x2 y2]} {
        error "pin $name has no shape"
    }
    if {![regexp {\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> px py orient]} {
        error "pin $name is not placed"
    }
    lassign [turn $orient $x1 $y1] ax ay
    lassign [turn $orient $x2 $y2] bx by
    set center_x [expr {($px + ($ax + $bx) / 2.0) / $dbu}]
    set center_y [expr {($py + ($ay + $by) / 2.0) / $dbu}]
    set width    [expr {abs($bx - $ax) / double($dbu)}]
    set height   [expr {abs($by - $ay) / double($dbu)}]

    set port [string map {\\ {}} $name]
    place_pin -pin_name $port -layer $layer -location [list $center_x $center_y] \
        -pin_size [list $width $height]

    # The copy must land on the same rectangle
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set wanted [list [expr {min($ax, $bx) + $px}] [expr {min($ay, $by) + $py}] \
                     [expr {max($ax, $bx) + $px}] [expr {max($ay, $by) + $py}]]
    set got [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$got ne $wanted} {
        error "pin $port landed on $got, not on $wanted"
    }
    incr placed
}
utl::info FLW 904 "$placed signal pins placed as in $::env(POSADAS_PIN_DEF)."
