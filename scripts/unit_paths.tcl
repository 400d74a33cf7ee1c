#!/usr/bin/env tclsh
# =============================================================================
# unit_paths.tcl             Failing paths summed by unit pair
# =============================================================================

# Reads the table of the worst late path of each failing register and sums
# it by starting and ending unit: worst slack, and the mean time spent in
# logic, in buffers and in wire, beside what the best wires would take.

set channel [open [lindex $argv 0] r]
set header [split [gets $channel] \t]
set rows {}
while {[gets $channel line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
        dict set row $key $value
    }
    lappend rows $row
}
close $channel

proc unit {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[\d+\]\.u_close_lane(\.u_[a-z]+)?|u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

set sums {}
foreach row $rows {
    if {[dict get $row check] ne "setup"} {
        continue
    }
    set key [list [unit [dict get $row start]] [unit [dict get $row end]]]
    if {![dict exists $sums $key]} {
        dict set sums $key {count 0 worst 0.0 logic 0.0 buffer 0.0 wire 0.0 best 0.0 distance 0.0}
    }
    set sum [dict get $sums $key]
    dict incr sum count
    dict set sum worst [expr {min([dict get $sum worst], [dict get $row slack] / 1000.0)}]
    foreach field {logic buffer wire} {
        dict set sum $field [expr {[dict get $sum $field] + [dict get $row $field] / 1000.0}]
    }
    dict set sum best [expr {[dict get $sum best] + [dict get $row best_wire] / 1000.0}]
    dict set sum distance [expr {max([dict get $sum distance], [dict get $row distance])}]
    dict set sums $key $sum
}

puts [format "%-34s %-34s %5s %7s %6s %6s %6s %6s %7s" \
    from to ends "worst" logic buffer wire best "um"]
foreach key [lsort -command {apply {{a b} {
        expr {[dict get $::sums $a worst] < [dict get $::sums $b worst] ? -1 : 1}}}} [dict keys $sums]] {
    set sum [dict get $sums $key]
    set count [dict get $sum count]
    puts [format "%-34s %-34s %5d %7.2f %6.2f %6.2f %6.2f %6.2f %7.0f" \
        {*}$key $count [dict get $sum worst] \
        [expr {[dict get $sum logic] / $count}] [expr {[dict get $sum buffer] / $count}] \
        [expr {[dict get $sum wire] / $count}] [expr {[dict get $sum best] / $count}] \
        [dict get $sum distance]]
}
