===========================================
Run 033: global placement from unit anchors
===========================================

Run 030 found that global placement, which the flow always starts from the
middle of the die, puts the builder in the west block or in the east strip
depending on small netlist changes, and that the smaller lane's netlist
went east on every seed. This run tested whether a placement that starts
from each unit's place in run 022 keeps run 022's arrangement, and whether
the smaller lane then routes better than run 022.

Method
======

The standard cells of run 022's global placement were grouped by their
hierarchy path, cut to three levels (263 groups, such as one builder entry
or a lane's multiplier; a lane's logic cells carry only the lane's name).
For each group the area-weighted centre and spread were written to a
table. After the flow's own global placement, every cell was moved to a
place drawn evenly within its group's centre plus or minus its spread, and
global placement ran again from there with the flow's settings
(``-skip_initial_place``, routability and timing driven, the same density
and phi coefficients). The flow's own call could not be used for this,
because it always asks the placer to start from the middle, which undoes
any start places. Everything else was the flow of run 022.

Results
=======

The anchors held the arrangement. The builder's centre of area stood at
x = 231 and 334 um (run 022: 238 um, run 030 with the smaller lane: about
2,700 um), lane 0 in the east strip and lane 1 in the north-west corner
and the north band. The figures at global routing are listed below, with
the slack after the tree from ``make timing STAGE=4_cts``.

=======================================  ==========  =========  ===========
Trial                                    Overflow    Wire (m)   WNS after
                                                                tree (ns)
=======================================  ==========  =========  ===========
run 022 netlist, middle start (run 022)    112,560     8.32       -0.38
run 022 netlist, anchors                   128,486     8.68       -0.11
smaller lane, middle start (run 030)       219,104     9.34       -1.55
smaller lane, anchors, draw 1              177,595     9.60       -0.14
smaller lane, anchors, draw 2              178,841     9.36       -0.07
=======================================  ==========  =========  ===========

With the anchors, the smaller lane's overflow fell from 219,104 to about
178,000 and its slack after the tree met within 0.14 ns, but it still
overflowed more than half again as much as run 022, and its global route
used 9.4 to 9.6 m of wire against 8.7 m for the run 022 netlist under the
same anchors. The legalized half-perimeter wire was 5.63 m for the run 022
netlist and 5.80 to 6.07 m for the smaller lane. The layer usage of the
first draw was::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            281782        299359          106.24%            13 /  0 / 85730
    met3            277291        266197           96.00%             5 /  0 / 43325
    Total          1120109       1018476           90.93%            18 / 12 / 177595

On the run 022 netlist the anchors improved the slack after the tree from
-0.38 to -0.11 ns but added 14% to the overflow.

Outcome
=======

The smaller lane needs more wire than the lane of run 022 when the units
stand in the same places, so the arrangement of run 030 was not the only
cause of its overflow. Its cells are fewer, but the halves of each
covariance product and the split terms pass between the multiplier, the
moments unit and the lane's registers on more nets. Neither the lane
change nor the anchors were kept: the flow and the RTL are those of run
022, whose layout and sign-off stand. Together with run 030, this closes
the smaller lane as a way to a route that closes. What is left is the size
and wiring of the builder (run 032), which needs a change of the
specification's section 7.

What was run and what was not
=============================

Synthesis of the smaller lane was taken from run 030, and the flow ran to
global routing for each trial, on four threads. The anchor table, the
start places and the second global placement came from scripts that are
not part of the flow. Detailed routing, sign-off, equivalence and the bench
were not run for this run; the smaller lane's bench results are those of
run 030. Revision B was not laid out with anchors.
