========================================
Run 037: outline, arrangement and grid
========================================

The specification's limits now hold the outline: at most 4,740,000 um2 for
revision A at a width of 2.19 to 2.21 times the height, and 4,503,000 um2
for revision B at 2.08 to 2.10. The outline of runs 009 to 035 (3274.3 by
1488.32 um) is larger. The new one is 3226.44 by 1466.56 um for revision A
(4,731,730 um2, 2.200) and 3064.98 by 1466.56 um for revision B
(4,494,969 um2, 2.090). Its core is 536 rows high and 6,990 sites wide
(6,639 in revision B), and run 035's synthesized cells fill 50.1% of
revision A's core less the macros (826,712 um2 over 1,648,668 um2).

Two macro arrangements were compared in revision B's outline, with run
035's netlist, through global routing after the clock tree, on two
placement seeds each. Both have three tiers of SRAMs, 20 um gaps inside a
tier and 4 um keep-outs, every macro west of revision B's core edge.

Arrangements
============

``tiers`` is the arrangement of the first full pass, made tight: pix0 and
three histogram banks, pix1 and three histogram banks, pix2, pix3 and two
histogram banks, west to east, with channels of 55 and 50 um and the
logic block at the west end (466 um wide in revision B).

``stacked`` puts the eight histogram banks in two tiers of four that face
one 40 um channel, the histogram channel, which holds their wrappers. The
four pixel-store banks form the third tier, with port 0 facing channel 2-3
(70 um) and port 1 facing the north band (about 110 um). The pixel-store
tier ends 525 um west of revision B's core edge, so that a block of logic
stands on each side of it: the builder's on the west, above a 252 um strip
beside the histogram tiers, and the lanes' on the east. The north pins are
spread over the units that use them: the hit bus over the builder (20 to
500 um), the histogram stream beside it (540 to 900 um) and the event bus
over the lanes (1,500 to 2,700 um).

The wire estimate, signals times the Manhattan distance between the
centres of the regions that an interface joins, gave about 0.8 m for
``stacked`` and 0.9 m for ``tiers`` with the narrow histogram bus, and
1.2 against 1.4 m with run 035's 630 bank signals. The units' own wire
(builder 1.5 m, each lane 0.7 to 0.8 m, histogram 0.5 m in run 035) is
larger than any interface, so the global route decides.

Results
=======

The figures at global routing are listed below (``make grt``, four
threads of placement, seeds 1 and 2 of global placement).

==========  =====  ==========  =========  ===========  ================
Trial       Seed   Overflow    Wire (m)   Use          WNS after tree
==========  =====  ==========  =========  ===========  ================
tiers         1     193,905      8.29       96.99%       -0.94 ns
tiers         2     189,955      8.16       95.86%       -1.45 ns
stacked       1     131,248      8.03       92.32%       +0.05 ns
stacked       2     133,083      7.95       91.43%        0.00 ns
==========  =====  ==========  =========  ===========  ================

``stacked`` overflows by a third less on both seeds and meets setup after
the tree, and it places each unit where the arrangement intends on both
seeds: the builder's centre at x = 179 to 218 um, the lanes' at x = 2,087
to 2,569 um in the north band and the east block, the histogram's in its
channel. With ``tiers`` one lane went to the south-west corner and the
other to the channels on both seeds. ``stacked`` was taken.

Grid
====

The met4 straps over the cells stood at a 27.14 um pitch. The static drop
is almost all on the met5 straps that run from the west and east edges to
the middle of the die: a met1 rail between two met4 straps 108.56 um apart
carries about 14 uA at the block's 170 mW, which drops under 0.1 mV on it.
The met4 pitch over the cells is now 108.56 um (every fourth strap), which
frees met4 tracks and the met2 and met3 tracks that the via stacks took.
The SRAM grid is unchanged. With ``stacked`` and seed 1, global routing
resources rose by 9.9% (885,619 to 972,990), and overflow fell from
131,248 to 112,083. The drop itself is measured by sign-off on the routed
layout (run 038).

Density
=======

With the placer's congestion mode, cells may swell until a bin is 99%
full, whatever the density target (0.78). With ``stacked`` and the new
grid, 100 um windows of the builder's shared logic and of both lanes stood
at 93 to 97% cell area after placement. The target is now 0.70, the most
that a region may reach in revision B, and the swelling stops at 0.75.
The densest 100 um window then held 77.5%, global routing overflow fell
from 112,083 to 96,670 edges and its wire from 7.98 to 7.44 m, and setup
after the tree stayed met (+0.03 ns).

Regions
=======

Revision B's placed density by region with ``stacked`` and seed 1 (``make
regions``, taps and placement buffers included) is listed below. The east
block, which holds the lanes, stands above the 70% of review finding R15,
and the histogram channel well under it.

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west strip       0.226      0.163    71.9%
hist channel     0.127      0.045    35.4%
channel 2-3      0.219      0.128    58.5%
west side        0.217      0.156    71.8%
east side        0.210      0.176    83.8%
north band       0.336      0.237    70.4%
other            0.078      0.000     0.0%
total            1.413      0.904    64.0%
============  ========  =========  =======

Wire budget
===========

``scripts/wire_budget.py`` counts the routing capacity of each region from
the tracks of met1 to met4 less the met4 straps, the met2 tracks under
them and the share that global routing keeps back for pin access, and the
global route's wire in it. With ``stacked``, seed 1 and the old grid, every
region but the tier gaps used 74 to 99% of its capacity, against the
specification's budget of 65%, and the total wire of the guides was
5.85 m against a capacity of 6.37 m (92%, where global routing counted
92.32% of its own resources used). The netlist, not the arrangement,
sets that demand.

Not done
========

Unit regions were tried as placement groups and stopped global placement:
the placer closes a region that holds cells to every other cell, clock tree
and port buffers included, and the regions left none of the core to them.
The units are held by the arrangement and the pins instead, and their
centres are reported with each run.
