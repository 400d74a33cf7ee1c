=====================================
Run 020: where revision A's wire goes
=====================================

Every floorplan of runs 002 to 017 overflowed in global routing. This run
is an analysis of run 016's placement and global route, with no new
layout, to find whether the overflow comes from where the logic stands or
from how much wire it needs.

Demand against capacity
=======================

Run 016's global route uses 78.7% of the routing resources that it counts,
on average over the die, and met1 and met3 are over 84%::

    met1   279329  260159  93.14%   61458
    met2   291567  235143  80.65%   16807
    met3   277291  233208  84.10%   26058
    met4   269469  151334  56.16%    5238
    Total 1117656  879844  78.72%  109561

The overflow is spread along the channels between the tiers, at the south
end of the west block and at the west end of the north band. No single
hot spot carries it, so moving one unit or one set of pins cannot clear
it. About 73% of the overflowed track demand is on nets that repair
buffered (named ``netN``), which are the long nets between units.

Wire by unit
============

The half-perimeter wire of the placement is 5.35 m (the global route's
8.33 m includes detours). Each net was traced back through buffers and
inverters to the cell that drives it, and its length counted against the
units of its driver and its loads. The largest groups are listed below.

=====================================  ==========  =====
Driver and loads                       Wire (m)    Share
=====================================  ==========  =====
cluster builder, inside                  1.36       25%
lane 1, inside                           0.77       14%
lane 0, inside                           0.62       12%
histogram and its banks, both ways       0.74       14%
close queue, inside                      0.19        4%
hit ingress, inside                      0.10        2%
all other groups                         1.57       29%
=====================================  ==========  =====

The builder and the two lanes hold half of the wire. They are also the
largest units: 31,896 and about 23,400 cells each, against the plan's
16,000 and 15,000 (run 001). The lane's cells by block, from a generic
gate count of one lane, are listed below.

==================  =====
Block of the lane   Share
==================  =====
multiplier           31%
CORDIC               25%
moments              12%
read cursors         11%
divider               5%
control and rest     16%
==================  =====

The multiplier forms two wide products a cycle and the CORDIC takes two
steps a cycle, so that a lane's work outside its two passes stays within
the 26 cycles that the 2N + 48 close bound leaves (specification,
section 9.9). One product and one step a cycle would take about a quarter off
the lane, and more than 26 cycles.

Where the units stand
=====================

The cell area of each unit was summed over tiles of 410 um by 300 um. The
builder fills the west block over its whole height (50 to 68% of each
tile). Lane 0 fills the east strip, which revision B does not have, and
lane 1 the north-west corner and the north band. The close queue is
drawn out along channel 1-2 over the whole width (3,400 to 8,600 um2 in
each tile), between the lanes at the two ends of the die, and hit
ingress along channel 2-3. The units that the lanes talk to (pixel store
banks, builder, close queue, event output) are up to 2.5 mm from lane 0.

Conclusion
==========

The overflow comes from the wire that the logic needs, not from one
placement. The free area less the macros is 1.79 mm2, and the logic at
placement needs about 4.7 m of wire per mm2 of it, which is more than
met1 to met4 give once met1 is taken by cell pins. A smaller outline is
ruled out by the starting utilization, which is already under 50%. A
route that closes needs less logic in the builder and the lanes, near
their planned sizes, which in turn needs the lane's schedule and the
close bound to be derived again. That change is not made in this pass.

What was run and what was not
=============================

The figures above were read from run 016's 3_place and 5_1_grt databases
and from the global router's congestion report, with scripts that are not
part of the flow. The lane's shares are a generic gate count of one lane
before mapping, not mapped cells. No layout was made for this run.
