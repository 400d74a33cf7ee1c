======================================
Run 023: density cap on the west block
======================================

In run 022, 86% of the router's violations lay in one band of the west
block, where global placement packed the builder's match and merge logic
to the target density of 0.78. This trial capped the west block at 65%
during global placement, below the plan's 70% for any region, by the same
kind of partial blockage that holds the channels and bands to 35%. The
RTL, netlist and every other setting were those of run 022.

The builder's logic did not fit under the cap, so global placement moved
other units out of the west block into the capped strips and across the
die. The worst path after the tree ran from ``u_pixel_store.read_phase[0]``
to ``g_lane[0].u_close_lane.u_moments.word_x[15]``. The figures are listed
below.

========================  ==========  ==========
Figure                    Run 022     Run 023
========================  ==========  ==========
setup WNS after tree       -0.38 ns    -5.46 ns
hold WNS after tree        +0.15 ns    +0.10 ns
global route overflow      112,560     233,506
global wire length          8.32 m     10.03 m
share of die over 100%      18.7%       38.7%
========================  ==========  ==========

The cap was dropped and the run was stopped in detailed routing. With the
channels and bands held to 35%, the west block is the only region that
can take the builder at its present size (run 020).
