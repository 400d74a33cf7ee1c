# =============================================================================
# cts_pre.tcl                Clock tree preparation
# =============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed and read them. Their clock pins are
# taken off the net here and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set term [$inst findITerm $pin]
        set net  [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $term disconnect
    }
}
utl::info FLW 902 "[llength $::sram_clock_pins] SRAM clock pins held off the tree."
