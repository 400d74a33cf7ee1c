# =============================================================================
# global_place_post.tcl      Density caps released after global placement
# =============================================================================

# The caps on the channels and bands steer global placement only. The
# legalizer counts every cell under a capped blockage as misplaced, taps
# included, so they are removed once the cells have their places.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
utl::info FLW 905 "$released density caps released after global placement."
