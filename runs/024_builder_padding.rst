========================================
Run 024: room around the builder's cells
========================================

Run 023 capped the whole west block and pushed other units out of it. This
trial gave the builder's own cells a free site on each side in global and
detailed placement instead (set_placement_padding on the 28,176 cells named
under ``u_cluster_builder`` outside the entry modules), so that the band
where its match and merge logic stood could spread without a cap on the
region. Synthesis names most of the entries' logic under the builder
itself, so the padding took in nearly the whole builder and added about
32,000 um2 to the area that global placement spreads. The RTL, netlist and
every other setting were those of run 022.

The figures are listed below.

========================  ==========  ==========
Figure                    Run 022     Run 024
========================  ==========  ==========
setup WNS after tree       -0.38 ns    -0.13 ns
hold WNS after tree        +0.15 ns    +0.14 ns
global route overflow      112,560     164,728
global wire length          8.32 m      9.65 m
share of die over 100%      18.7%       29.0%
========================  ==========  ==========

As in run 023, the wider builder pushed logic into the capped strips, and
the overflow grew by almost half. The padding was dropped and the run was
stopped before detailed routing.
