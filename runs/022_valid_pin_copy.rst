===============================================
Run 022: revision A with its own valid pin flop
===============================================

Revision A was built again from synthesis after the RTL change of the pin
stages (the valid pin gets a flip-flop with no load but the pin, and a copy
drives the logic behind the pins; see run 021), with the flow of run 016,
and signed off in full (``signoff run signoff/posadas_a.toml --record``).

Synthesis gave 95,948 cells against 91,308 for the RTL of run 016 and an
estimated miss of 0.14 ns against 0.45 ns. The change adds two flip-flops;
the rest is synthesis spending more cells on the lanes (25,442 and 25,056
against 23,913 and 22,981) for a faster netlist. Synthesis is repeatable:
a second build from the same commit in another folder gave the same
netlist byte for byte.

Layout
======

The figures are listed below.

============================  ============  ============
Figure                        Run 016       Run 022
============================  ============  ============
setup WNS after tree (ss)       -0.02 ns      -0.38 ns
hold WNS after tree (ff)        +0.15 ns      +0.15 ns
global route overflow          109,561       112,560
global wire length              8.33 m        8.32 m
router violations, 8 passes     18,490        23,926
after the routing ECO           18,483        23,266
open nets                       none          none
============================  ============  ============

The worst path after the tree is again inside lane 1, from
``do_centroid_x`` to the ``offset`` register, over 2.3 mm: lane 1 is drawn
out from the north-west corner along the north band.

The router's violations are not spread over the die. 86% of them lie in a
band of the west block from y = 500 to 600 um and x = 0 to 600 um, where
global placement packed the builder's match and merge logic to the target
density of 0.78::

    y (um)     x 0-200  200-400  400-600
    500-600      5,862   13,295      838
    400-500        56      222      421

Nearly all of them are on the builder's own nets (``u_cluster_builder``)
and the buffered nets that leave it. Runs 023 and 024 tried a density cap
on the west block and room around the builder's cells, and both made the
layout worse.

Sign-off
========

The full run took 61 minutes. Its verdict::

    SIGNOFF OPEN posadas_a (not signed off): 21 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals; not applicable:
    frozen, rebuilt, levels, faults, record

Every item that misses is listed in signoff/pending, so the verdict is
open rather than failed. Hold passes at every corner and mode (+0.060 ns),
as do IR drop, power (172 mW, an estimate with the stated SRAM figures),
equivalence, bench, mutants and coverage.

The changes against run 018 are listed below.

============================  ============  ============
Figure                        Run 018       Run 022
============================  ============  ============
setup WNS, ss                   -3.486 ns     -1.649 ns
failing setup endpoints          2,610         1,130
hist_valid output              -0.736 ns      passes
hold WNS                        +0.062 ns     +0.060 ns
slew over the limit, ss            183            41
capacitance over the limit          18             5
clock-pin slew at tt           331 ps, 23    171 ps, 39
antenna nets                       812           759
met1 spacing (DRC)               1,545         2,367
met2 spacing (DRC)               1,237         1,576
met3 spacing (DRC)               2,500         3,174
met4 spacing (DRC)                 359           308
LVS shorts                         250           325
wires touching SRAM metal          104            63
============================  ============  ============

The worst setup path now runs from ``u_hit_ingress.time_now[0]`` to
``u_cluster_builder.fallback_time[19]``. The output flip-flops of the north
buses stand a median of 0.76 mm and at most 2.2 mm from their pins
(``hist_valid``), and every output path meets its budget.

The scan shift check passes on the final netlist (16 chains, 11,412
flip-flops), the final netlist is equivalent to the RTL (exit 0), and the
reset check passes.
