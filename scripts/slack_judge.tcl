#!/usr/bin/env tclsh
# =============================================================================
# slack_judge.tcl            Fails on a negative slack of one check
# =============================================================================

# Arguments: the figures of make stage-slack, the check (setup or hold) and
# optionally one mode and corner. Every session judged must be present, and
# every line must parse.

lassign $argv figures check mode_wanted corner_wanted
if {$mode_wanted ne ""} {
    set expected [list $mode_wanted.$corner_wanted]
} else {
    set expected {func.ss_100C_1v60 func.ff_n40C_1v95 shift.ss_100C_1v60 shift.ff_n40C_1v95}
}

set channel [open $figures r]
set lines [split [string trim [read $channel]] "\n"]
close $channel

set found  [dict create]
set missed 0
foreach line $lines {
    if {![regexp {^SLACK (setup|hold) (\S+) (\S+) (-?[0-9]+\.[0-9]+)$} $line -> kind mode corner value]} {
        puts "unparsed line: $line"
        exit 1
    }
    if {$kind ne $check || "$mode.$corner" ni $expected} {
        continue
    }
    dict set found $mode.$corner $value
    if {$value < 0} {
        puts [format "%-6s %-6s %-14s %8.3f ns  MISSED" $check $mode $corner $value]
        set missed 1
    } else {
        puts [format "%-6s %-6s %-14s %8.3f ns" $check $mode $corner $value]
    }
}

foreach session $expected {
    if {![dict exists $found $session]} {
        puts "no $check figure for $session"
        exit 1
    }
}
exit $missed
