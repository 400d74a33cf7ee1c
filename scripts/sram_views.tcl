#!/usr/bin/env tclsh
# =============================================================================
# sram_views.tcl             Run-time LEF and Liberty copies of the SRAMs
# =============================================================================

# The kit's LEF has no antenna figures, so each input pin gets a gate area
# and the router protects the nets into it. The Liberty sets a 0.04 ns slew
# limit on address and mask pins that no cell can meet; the SDC's own limit
# takes its place. A file is rewritten only when its text changes, so that
# make does not redo layout stages for a copy that is the same.

set out_dir  [lindex $argv 0]
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams    {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_if_changed {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        return
    }
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach sram $srams {
    # Antenna gate area on input pins
    set lef {}
    foreach line [split [read_text $sram_dir/lef/$sram.lef] \n] {
        lappend lef $line
        if {[regexp {^(\s*)DIRECTION INPUT\s*;} $line -> indent]} {
            lappend lef "${indent}ANTENNAGATEAREA 0.06 ;"
        }
    }
    write_if_changed $out_dir/$sram.lef [join $lef \n]

    # Liberty without the pin slew limit, once for each corner. The timer
    # keeps the first of two libraries with one name, so the fast corner's
    # copy is renamed.
    foreach corner {slow fast} {
        set lib {}
        foreach line [split [read_text $sram_dir/lib/${sram}_TT_1p8V_25C.lib] \n] {
            if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
                continue
            }
            if {[regexp {^\s*library\s*\((\S+)\)} $line -> name]} {
                set line "library (${name}_$corner) \{"
            }
            lappend lib $line
        }
        write_if_changed $out_dir/${sram}_$corner.lib [join $lib \n]
    }
}
