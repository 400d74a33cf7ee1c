#!/usr/bin/env tclsh
# =============================================================================
# stamp.tcl                  Content digest of a step's inputs
# =============================================================================

# Rewrites the stamp only when some input's content changed, so that a make
# rule that depends on the stamp runs again for a real change alone.

set stamp [lindex $argv 0]
set digest {}
foreach path [lsort [lrange $argv 1 end]] {
    if {[file exists $path]} {
        append digest "$path [lindex [exec sha256sum $path] 0]\n"
    } else {
        append digest "$path missing\n"
    }
}

set last {}
if {[file exists $stamp]} {
    set channel [open $stamp r]
    set last [read $channel]
    close $channel
}
if {$last ne $digest} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp w]
    puts -nonewline $channel $digest
    close $channel
}
