#!/usr/bin/env tclsh
# =============================================================================
# stage_check.tcl            Drops layout stages whose inputs changed
# =============================================================================

# Arguments: the results folder, then pairs of a stage name and the files
# that it reads beside the database of the stage before it. A stage whose
# files differ in content from its last run loses its database, so the flow
# makes it again and every stage after it. Dates alone never count.

set results [lindex $argv 0]
set stamps  $results/stamps
file mkdir $stamps

foreach {stage inputs} [lrange $argv 1 end] {
    set digest {}
    foreach path $inputs {
        if {[file exists $path]} {
            append digest "$path [lindex [exec sha256sum $path] 0]\n"
        } else {
            append digest "$path missing\n"
        }
    }

    set stamp $stamps/$stage
    set last {}
    if {[file exists $stamp]} {
        set channel [open $stamp r]
        set last [read $channel]
        close $channel
    }
    if {$last eq $digest} {
        continue
    }

    if {[file exists $results/$stage.odb]} {
        puts "stage_check: $stage inputs changed, its database is dropped"
        file delete $results/$stage.odb
    }
    set channel [open $stamp w]
    puts -nonewline $channel $digest
    close $channel
}
