==============================================
Run 025: revision B from run 022, signed off
==============================================

Revision B was laid out from revision A's final netlist of run 022, with
its logic held and its north and west pins at revision A's places, by the
flow of run 017 (``make REV=b final``), and signed off in full
(``signoff run signoff/posadas_b.toml --record``, 58 minutes).

Layout
======

The figures are listed below.

============================  ============  ============
Figure                        Run 017       Run 025
============================  ============  ============
setup WNS after tree (ss)       -1.23 ns      -1.41 ns
hold WNS after tree (ff)        -0.67 ns      +0.01 ns
global route overflow          180,303       199,985
global wire length             not read       9.14 m
router violations               490,881       386,127
after the routing ECO           dropped       352,734
open nets                       none          none
============================  ============  ============

Hold repair again stopped short of its 0.15 ns margin, because
the rows where the hold buffers belong are full and the repair does not
trade setup for hold, but no endpoint misses hold after the tree. The
router's count went from 656,953 after its first pass down to 308,313 and
up again, ended at 386,127 after three rounds, and the router then
stopped, as in run 017. The routing ECO's further passes lowered it by
a tenth. The
final netlist is equivalent to the RTL (exit 0), and the pin comparison
with revision A passes (150 north and 120 west pins).

Sign-off
========

The verdict::

    SIGNOFF OPEN posadas_b (not signed off): 22 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals; not applicable:
    rebuilt, levels, faults, record

The frozen check (logic and pins against revision A) passes, as do hold at
every corner and mode (+0.019 ns), the port-register skew, IR drop (0.49%
and 0.48%) and power (174 mW, an estimate). The changes against run 019
are listed below.

============================  ============  ============
Figure                        Run 019       Run 025
============================  ============  ============
setup WNS, ss                   -4.967 ns     -3.364 ns
failing setup endpoints          2,870         5,151
recovery WNS, ss                 passes       -2.261 ns
hold WNS                        -0.031 ns     +0.019 ns
port-register skew, worst        0.743 ns      passes
slew over the limit, ss             73            87
capacitance over the limit          12            12
clock-pin slew at tt           226 ps, 93   268 ps, 378
antenna nets                     1,087          901
met1 spacing (DRC)              36,041        27,103
met2 spacing (DRC)              21,361        20,272
met3 spacing (DRC)              31,479        44,628
LVS shorts                       1,399         2,040
wires touching SRAM metal        6,891         3,489
============================  ============  ============

The new miss is reset recovery at ss: 277 of 2,559 endpoints, the worst
from ``u_core_reset.stage[1]`` to the reset pin of
``u_config_regs.g_offset[17].entry_value[5]``, -2.261 ns. The reset net
reaches every register of the clk domain over the whole die, and in this
layout its buffers sit on wires that the router shorted or detoured. The
worst setup path is inside lane 0, from ``u_moments.sum_x[14]`` to the
``offset`` register. The worst slew is at the address pins of histogram
bank 6, whose wires the router detoured.

What was run and what was not
=============================

The flow, the routing ECO, the equivalence check, the pin comparison and
the full sign-off ran. The hand-off views of this layout were not built
again, and no cause of the recovery miss was traced beyond the report.
