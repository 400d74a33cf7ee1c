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

# The kit's met3 and met4 obstructions leave gaps over the array, and the
# router ran wires through them that touch the macro's own metal. One
# obstruction on each of these layers covers the array inside the supply
# ring, while the pins and the ring at the edge stay open.
set ring_inset 7.0

foreach sram $srams {
    # Antenna gate area on input pins, and the array closed on met3 and met4
    set lef {}
    foreach line [split [read_text $sram_dir/lef/$sram.lef] \n] {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            set array [format "%.2f %.2f %.2f %.2f" $ring_inset $ring_inset \
                [expr {$width - $ring_inset}] [expr {$height - $ring_inset}]]
        }
        lappend lef $line
        if {[regexp {^(\s*)DIRECTION INPUT\s*;} $line -> indent]} {
            lappend lef "${indent}ANTENNAGATEAREA 0.06 ;"
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            foreach layer {met3 met4} {
                lappend lef "   LAYER  $layer ;" "      RECT  $array ;"
            }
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
