====================================================
Run 043: channel 2-3 kept free of cells (revision B)
====================================================

The global route of run 041 is short of tracks where channel 2-3 meets the
west strip, and the placer fills the channel below the pixel-store tier
with logic. A soft blockage over the channel (x 551.34 to 2530.46 um, y
884.00 to 955.70 um) keeps global placement out of it, so that its tracks
stay for the wires that pass through. The run took revision B from run
041's netlist and pins to global routing, with placement seed 1 as in run
041, and was judged there. It was not taken into the flow.

The change is the patch below on commit e22ddcf (``make REV=b grt`` with
revision A's build of run 040 in place).

::

    diff --git a/flow/config_b.mk b/flow/config_b.mk
    index 26c2e65..d7fa8ff 100644
    --- a/flow/config_b.mk
    +++ b/flow/config_b.mk
    @@ -37,3 +37,4 @@ export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post_b.tcl
     # Sizes, buffers and hold repair only
     export SKIP_PIN_SWAP       = 1
     export SKIP_GATE_CLONING   = 1
    +export POSADAS_SOFT_CHANNELS = 2
    diff --git a/flow/macros.tcl b/flow/macros.tcl
    index 80fcdcf..28d8095 100644
    --- a/flow/macros.tcl
    +++ b/flow/macros.tcl
    @@ -156,6 +156,24 @@ foreach row $boxes {
         }
     }
     
    +# Channels listed in POSADAS_SOFT_CHANNELS (1 between the histogram tiers,
    +# 2 below the pixel-store tier) take no cells in global placement, so that
    +# their tracks stay free for the wires that pass through.
    +if {[info exists ::env(POSADAS_SOFT_CHANNELS)]} {
    +    foreach channel $::env(POSADAS_SOFT_CHANNELS) {
    +        set lower [lindex $boxes [expr {$channel - 1}]]
    +        set upper [lindex $boxes $channel]
    +        set bottom 0.0
    +        foreach box $lower { set bottom [expr {max($bottom, [lindex $box 3])}] }
    +        set top 1e9
    +        foreach box $upper { set top [expr {min($top, [lindex $box 1])}] }
    +        set west [lindex [lindex $upper 0] 0]
    +        set east [lindex [lindex $upper end] 2]
    +        blockage $west $bottom $east $top
    +        puts [format "soft channel %d %9.3f %9.3f %9.3f %9.3f" $channel $west $bottom $east $top]
    +    }
    +}
    +
     # -----------------------------------------------------------------------------
     # Unit regions
     # -----------------------------------------------------------------------------

Results
=======

The global route is compared with run 041 below (the flow's global
routing report and ``make REV=b budget``).

==================================  ============  ============
Figure                                   Run 041       Run 043
==================================  ============  ============
global route overflow                    107,267       112,768
global wire length                        7.87 m        7.80 m
met1 use of resources                      91.8%         90.3%
met2 use of resources                      86.8%         85.1%
met3 use of resources                      89.5%         90.7%
met4 use of resources                      64.3%         63.7%
tightest gcell (262, 842 um)                301%          420%
channel 2-3, wire to capacity                89%           59%
north band, wire to capacity                 88%          100%
tier 2 west, wire to capacity                95%          104%
whole block, wire to capacity                81%           83%
==================================  ============  ============

The channel's wire fell by a third, but the cells that it held moved into
the north band and the west strip, which were already the most crowded,
and the overflow rose by 5%. The cells in the channel are not the cause.
The horizontal layers set the limit. Met1 and met3 stand at 90 to 92% of their
resources and met2 near 86%, while met4 keeps a third of its tracks free,
so the demand is west to east, from the builder's strip to the pixel-store
ports and the lanes. The result rests on one placement seed.
