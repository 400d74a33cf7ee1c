# =============================================================================
# global_place_post_b.tcl    Revision B's steps after global placement
# =============================================================================

source [file join [file dirname [info script]] global_place_post.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
