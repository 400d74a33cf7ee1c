#!/usr/bin/env tclsh
# =============================================================================
# gds_tech.tcl               Run-time KLayout technology with fill layers
# =============================================================================

# The platform's layer map has no entry for the DEF's metal fill, so the GDS
# merge gave the fill new layer numbers that no deck reads. The copy maps
# each metal's fill to the kit's fill datatype.
set template [lindex $argv 0]
set output   [lindex $argv 1]

set fill_layers {
    met1 36/28
    met2 41/28
    met3 34/28
    met4 51/28
    met5 59/28
}

set channel [open $template r]
set text [read $channel]
close $channel

set entries {}
foreach {layer number} $fill_layers {
    append entries "'$layer.FILL : $number';"
}
set count [regsub {<layer-map>layer_map\('} $text "<layer-map>layer_map($entries'" text]
if {$count != 1} {
    error "expected one filled layer map in $template, found $count"
}

file mkdir [file dirname $output]
if {[file exists $output]} {
    set channel [open $output r]
    set old [read $channel]
    close $channel
    if {$old eq $text} {
        exit 0
    }
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
