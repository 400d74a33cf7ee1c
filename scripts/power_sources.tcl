#!/usr/bin/env tclsh
# =============================================================================
# power_sources.tcl          Supply feed points from a layout's DEF
# =============================================================================

# Arguments: DEF file. Prints the sign-off configuration's power.sources:
# for each supply pin, the centre of every met5 square that the grid left
# at the west and east ends of its straps, where the chip grid continues.

set channel [open [lindex $argv 0] r]
set text [read $channel]
close $channel

set pins [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
set dbu 1000.0
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu

foreach net {VDD VSS} {
    if {![regexp "\\n\\s*- $net \\+ NET $net (\[^;\]*);" $pins -> entry]} {
        error "no pin $net"
    }
    regexp {\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> origin_x origin_y
    set points {}
    foreach {-> layer x1 y1 x2 y2} [regexp -all -inline \
            {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry] {
        if {$layer ne "met5" || $x2 - $x1 != $y2 - $y1} {
            continue
        }
        set x [expr {($origin_x + ($x1 + $x2) / 2.0) / $dbu}]
        set y [expr {($origin_y + ($y1 + $y2) / 2.0) / $dbu}]
        lappend points [list $y $x]
    }
    set lines {}
    foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
        lassign $point y x
        lappend lines [format {["met5", %8.2f, %8.2f]} $x $y]
    }
    puts "sources.$net = \[\n    [join $lines ",\n    "]\n\]"
}
