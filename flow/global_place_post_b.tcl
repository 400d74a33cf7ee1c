# =============================================================================
# global_place_post_b.tcl    Revision B's steps after global placement
# =============================================================================

source [file join [file dirname [info script]] global_place_post.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# -----------------------------------------------------------------------------
# Input buffers
# -----------------------------------------------------------------------------

# Timing repair took the buffers off four APB inputs, which then met logic
# with no buffer (run 031), and timing-driven placement can drop them too
# (run 034). Every input but the clocks gets a buffer of its own where it
# has none, unless it has no load, and these buffers are kept from here on.
proc port_buffer {term} {
    return [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[[$term getInst] getMaster] getName]]
}

set port_buffers {}
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk pclk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [port_buffer [lindex $loads 0]]} {
        lappend port_buffers [[[lindex $loads 0] getInst] getName]
        continue
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] \
                    -buffer_name port_buffer -net_name port_buffer]
    lappend port_buffers [get_full_name $buffer]
    incr added
}
set_dont_touch $port_buffers
utl::info FLW 914 "[llength $port_buffers] input port buffers kept from timing repair, $added of them added."
