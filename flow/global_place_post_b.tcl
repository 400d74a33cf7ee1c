# =============================================================================
# global_place_post_b.tcl    Revision B's steps after global placement
# =============================================================================

source [file join [file dirname [info script]] global_place_post.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# -----------------------------------------------------------------------------
# Input buffers
# -----------------------------------------------------------------------------

# Timing repair took the port buffers off four APB inputs, which then met
# logic with no buffer (run 031). The buffers of the input ports are kept
# from here on.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    foreach term [$net getITerms] {
        if {[regexp {^input\d+$} [[$term getInst] getName]]} {
            lappend port_buffers [[$term getInst] getName]
        }
    }
}
set_dont_touch $port_buffers
utl::info FLW 914 "[llength $port_buffers] input port buffers kept from timing repair."
