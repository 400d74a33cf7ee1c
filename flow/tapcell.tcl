# =============================================================================
# tapcell.tcl                Row cuts and well taps
# =============================================================================

# A row piece under 14 um beside a macro cannot hold a tap within reach of
# its ends, so it is removed rather than left untapped.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y \
    -row_min_width 14
