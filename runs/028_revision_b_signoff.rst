====================================================
Run 028: revision B with its own buffers, signed off
====================================================

Revision B was laid out again from revision A's final netlist of run 022,
with the three changes of run 027 (its own repeaters, 60% strip caps with
150 ps tree leaves, and a placed tree for the core reset), by
``make REV=b final`` at commit b543dd6, and signed off in full
(``signoff run signoff/posadas_b.toml --record``, 84 minutes).

Layout
======

The figures are listed below.

============================  ============  ============
Figure                        Run 025       Run 028
============================  ============  ============
setup WNS after tree (ss)       -1.41 ns      -0.67 ns
global route overflow          199,985       183,434
global wire length              9.14 m        9.06 m
router violations               386,127       213,393
after the routing ECO           352,734       193,896
open nets after the ECO         none          none
cells placed                   119,763       117,089
============================  ============  ============

The flow's router left open nets after its eight passes, and the routing
ECO's further passes closed them. The final netlist is equivalent to the
RTL (exit 0), the pin comparison with revision A passes (150 north and 120
west pins), and the hand-off views build. The picture of revision B in
``doc/posadas_b.png`` shows this layout.

Sign-off
========

The verdict::

    SIGNOFF OPEN posadas_b (not signed off): 22 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals; not applicable:
    rebuilt, levels, faults, record

Reset recovery now passes at every corner, and the frozen check (logic and
pins against revision A) passes with the repeaters changed: 12,490 cells
added, 11,449 removed and 18,959 resized. The changes against run 025 are
listed below.

============================  ============  ============
Figure                        Run 025       Run 028
============================  ============  ============
setup WNS, ss                   -3.364 ns     -3.736 ns
failing setup endpoints          5,151         2,242
setup TNS, ss                   -5,479 ns     -1,393 ns
recovery WNS, ss                -2.261 ns      passes
hold WNS                        +0.019 ns     +0.079 ns
slew over the limit, ss             87            36
capacitance over the limit          12          6 and 1
clock-pin slew at tt           268 ps, 378   173 ps, 38
antenna nets                       901           913
KLayout DRC faults             104,783        59,574
shorts in the routing check    173,310       104,399
LVS shorts                       2,040         1,760
wires touching SRAM metal        3,489         2,938
IR drop, worst rail              0.49%         0.50%
power (estimate)                174 mW        179 mW
============================  ============  ============

The worst setup path is now the builder's match loop, from
``prepare_hit[32]`` to ``g_entry[31].u_entry.match_adjacent``, -3.736 ns,
on wires that the router took round the west block, which stands at 88.5%
placed density (specification, section 14.5). The failing endpoints and
the total miss fell by more than half. The DRC faults by layer are met1
to met4 spacing 13,455, 11,780, 25,855 and 5,278, hole area on met1 to
met3 129, 1,357 and 914, 95 mcon spacing and 6 mcon length faults, and 23
width faults on met2 to met4. The worst slew is at the write enable of
histogram bank 3 (2.314 ns), and the worst clock-pin slew at a close
queue register.

What was run and what was not
=============================

The flow, the routing ECO, the equivalence check, the pin comparison, the
hand-off views and the full sign-off ran. Revision A was not laid out
again, and its sign-off of run 022 stands.
