=========================================
Run 030: revision A with the smaller lane
=========================================

The lane schedule of run 029 was put into the RTL: each covariance product
is formed in two multiplier cycles on 16-bit units, and the moments unit
forms the pass 2 split terms. Every result stayed bit-exact, all twelve
bench runs passed, and the lane spent exactly 26 cycles outside its
passes. Synthesis gave 90,761 cells against 95,948, the lanes 22,783 and
23,013 cells against 25,442 and 25,056 (11% less area, about half the
saving that run 029 estimated from generic gates).

Revision A was then built with the flow of run 022. Global routing
overflowed by 219,104 edges against 112,560, with 9.34 m of wire against
8.32 m::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            281059        303526          107.99%            14 /  0 / 97160
    met3            277291        255996           92.32%             6 /  0 / 52625
    Total          1119386       1005081           89.79%            20 / 16 / 219104

The slack after the tree fell from -0.38 ns to -1.55 ns, and on the
global routes the worst path (-3.92 ns) ran from an entry's ``is_open``
to another entry's ``aged`` register, inside the builder. Detailed routing was stopped.

Cause
=====

The cell area of each unit, summed over tiles of 410 um by 300 um of the
placement, shows global placement in another arrangement. With the run
022 netlist the builder stands in the west block below about 1,150 um,
lane 1 in the north-west corner and the north band, and lane 0 in the east
strip. With the smaller lane the builder stands in the east strip and
along channel 2-3, and both lanes in the west block, 2.7 mm from the hit
pins and the pixel-store banks that the builder uses. Runs 006 and 007
saw the builder in each of the two places. A second placement seed gave
each netlist the arrangement of its first, and three more seeds on the
smaller lane's placement put the builder's centre of area at x = 2,700,
2,687 and 2,673 um, against 238 um in run 022. The outcome follows the netlist,
not the draw.

Trials
======

Each trial below was judged at global routing on the smaller lane's
netlist, with the flow of run 022 and one change. The regions are
inclusive placement regions, which hold a unit's cells inside their boxes
and leave other cells free.

=================================================  ==========  =========  ===========
Trial                                              Overflow    Wire (m)   WNS after
                                                                          tree (ns)
=================================================  ==========  =========  ===========
run 022 netlist, seed 1 (run 022)                    112,560     8.32       -0.38
run 022 netlist, seed 2                              114,566     8.39       +0.03
smaller lane, seed 1                                 219,104     9.34       -1.55
smaller lane, seed 2                                 205,859     9.14       -1.42
smaller lane, placement without room for wires       208,322     9.58       -1.48
builder region, west block, full height              223,887     9.71       -2.40
builder region, west block below 1,140 um            177,244     9.43       -0.21
builder below 1,000 um, lane 1 north-west and        294,601    10.14       +0.03
north band to 1,500 um
builder below 1,140 um, lane 1 north-west and        293,002    10.24       -3.97
north band to 2,000 um
lane 0 region, east strip and the area east of       290,184    10.16       -2.64
tier 3
lane 0 region and builder below 1,140 um             343,873    10.91       -2.88
=================================================  ==========  =========  ===========

Setting GPL_ROUTABILITY_DRIVEN to 0 gave the same placement as the run
above it, because the placer makes room for wires either way. The builder
region alone sent both lanes to the east strip, and the regions that put
the three units where run 022 has them still overflowed by more than half
again, with the close queue and the configuration registers in the
north-east corner. Holding the largest units in place is therefore not
enough to reproduce run 022's layout.

Outcome
=======

The lane change was taken out again, because every layout tried with it
overflows more than run 022. The RTL is that of runs 022 and 028, and
synthesis gives their netlist byte for byte, so both layouts and their
sign-off runs stand. The two bench runs added with the change (extreme
clusters and octant boundaries) and the model's bounds on the axis and on
S0 stay, and all twelve runs pass on this RTL. The smaller lane needs a
floorplan that holds every unit near the place it takes in run 022, or a
builder small enough that the west block keeps room to spare.

What was run and what was not
=============================

Synthesis, the bench (Verilator) and the flow to global routing were run
for each trial, and placement alone for seeds 3 to 5. Detailed routing, sign-off, equivalence and revision B were
not run on the smaller lane's netlist. Slack is the flow's figure after the
tree at the slow corner. Unit tiles were read from each trial's placement
with a script that is not part of the flow.
