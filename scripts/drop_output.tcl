#!/usr/bin/env tclsh
# =============================================================================
# drop_output.tcl            Netlist copy with one output port made a wire
# =============================================================================

# Arguments: input netlist, output netlist, port name. The port's driver
# stays and drives an internal wire of the same name.

lassign $argv source target port

set channel [open $source r]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

if {![regsub "\[(,\]\\s*\\\\?${port}\\s*(?=\[,)\])" $header {\1} header]} {
    error "port $port is not in the module header of $source"
}
regsub {\(\s*,} $header {(} header
regsub {,(\s*)\)} $header {\1)} header

if {![regsub "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+${port}\\s*;" $body {wire\1 PORT_NAME;} body]} {
    error "no output declaration of $port in $source"
}
set body [string map [list PORT_NAME $port] $body]

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
