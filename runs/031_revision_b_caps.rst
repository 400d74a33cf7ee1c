=================================================
Run 031: revision B with its strips capped at 75%
=================================================

Revision B's west block stood at 88.5% placed density in run 028, against
the 70% that review finding R7 allows, and its worst setup paths ran round
it. The placement log showed the cause again: with the channels and bands
held to 60% during global placement, the placer counted 83.2% of its free
area as used and raised its target density to 0.84, so it filled the west
block before the strips. This run held the channels and bands to 75%,
with every other setting, the netlist and the pins of run 028, and was
judged at global routing before it was routed and signed off in full
(``signoff run signoff/posadas_b.toml --record``, 74 minutes).

Layout
======

The placed densities moved as listed below (``make REV=b regions``).

============  ==========  ==========
Region        Run 028     Run 031
============  ==========  ==========
west block      88.5%       82.5%
north band      49.9%       58.2%
channel 1-2     32.8%       38.0%
channel 2-3     41.9%       46.2%
total           59.8%       59.3%
============  ==========  ==========

The layout figures are listed below.

============================  ============  ============
Figure                        Run 028       Run 031
============================  ============  ============
placer's target density         0.84          0.79
setup WNS after tree (ss)       -0.67 ns      -0.24 ns
worst slack, global route       -4.20 ns      -1.59 ns
global route overflow          183,434       165,809
global wire length              9.06 m        8.71 m
router violations               213,393       154,028
after the routing ECO           193,896       136,532
router violations in CI         337,495       193,586
============================  ============  ============

A second build in another folder gave the same final DEF byte for byte. The final netlist is equivalent to the RTL (exit 0),
and the hand-off views build.

Sign-off
========

The verdict::

    SIGNOFF OPEN posadas_b (not signed off): 22 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals; not applicable:
    rebuilt, levels, faults, record

The changes against run 028 are listed below.

============================  ============  ============
Figure                        Run 028       Run 031
============================  ============  ============
setup WNS, ss                   -3.736 ns     -1.803 ns
failing setup endpoints          2,242         1,482
setup TNS, ss                   -1,393 ns     -1,019 ns
recovery WNS, ss                 passes       -0.612 ns (5 endpoints)
north outputs                    pass         hist_data[31] -0.344 ns
hold WNS                        +0.079 ns     +0.070 ns
slew over the limit, ss             36            43
capacitance over the limit       6 and 1           6
inputs without a buffer              0             4
clock-pin slew at tt           173 ps, 38    176 ps, 2
antenna nets                       913           846
sign-off routing check          46,173        46,482
KLayout DRC faults              59,574        41,182
LVS shorts                       1,760         1,817
wires touching SRAM metal        2,938         2,564
IR drop, worst rail              0.50%         0.53%
power (estimate)                179 mW        180 mW
============================  ============  ============

Setup, the failing endpoints, the clock pins, the KLayout DRC count and
the router's own count improved, and the worst setup path moved from the
builder's match loop to lane 0's multiplier (``split_valid`` to
``second_high[41]``). The DRC faults by layer are met1 to met4 spacing
9,905, 8,358, 16,998 and 3,821, hole area on met1 to met4 80, 1,068, 388
and 457, 81 mcon spacing and 4 mcon length faults, 10 width faults on met3
and met4, and 12 via faults.

The LVS shorts rose slightly, and three items got worse. Reset recovery
misses by 0.612 ns at five registers of lane 0 (``u_multiplier.partial_valid``
among them), which stands in the north-east corner as in run 028, about
2.8 mm from the core reset's synchronizer in the west block. Why the same
path met in run 028 was not traced. ``hist_data[31]`` misses its output
budget by 0.344 ns. Four APB address inputs (``apb_addr[2]``, ``[8]``,
``[10]`` and ``[11]``) reach logic with no buffer: revision A's repairs had
put inverters on them, revision B's start netlist takes those out, and
revision B's own repairs buffered them in run 028 but not in this run. The
sign-off command's own count of routing faults stayed at about 46,000
while the router's fell by 30%.

The 75% caps were kept, since routing, setup and the clock pins are the
items furthest from closing. The three new misses stand in
signoff/pending.

What was run and what was not
=============================

The flow to global routing, the full flow with the routing ECO, the
equivalence check, the hand-off views and the full sign-off ran.
Revision A was not laid out again, and its sign-off of run 022 stands.
The missing port buffers were not repaired.
