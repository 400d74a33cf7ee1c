================================
Run 041: revision B from run 040
================================

Revision B was laid out from revision A's final netlist of run 040 by the
flow of run 039, in its outline of 3064.98 by 1466.56 um with the macros
and pins of revision A. The pin comparison found all 150 north and 120
west pins equal on the placed and the final DEFs, and the final netlist is
equivalent to the RTL (exit 0). The early sign-off on the placed layout
passed.

Placement put the builder at the west edge (centre x = 160 um), the
histogram in its channel, lane 0 in the north band and lane 1 in the east
block. The placed density by region is listed below (``make REV=b
regions``). Without revision A's east strip, the west strip, both blocks
beside the pixel-store tier and the north band stand at 75 to 76%, above
the 70% of review finding R15, and the histogram channel at 44%.

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west strip       0.226      0.171    75.5%
hist channel     0.127      0.056    44.4%
channel 2-3      0.219      0.148    67.7%
west side        0.217      0.166    76.3%
east side        0.210      0.159    75.8%
north band       0.336      0.253    75.1%
other            0.078      0.000     0.0%
total            1.413      0.953    67.4%
============  ========  =========  =======

Results
=======

The figures at each stage are listed below against runs 035 and 039.

===================================  ============  ============  ============
Figure                               Run 035       Run 039       Run 041
===================================  ============  ============  ============
core less macros                      1.547 mm2     1.347 mm2     1.413 mm2
global wire length                     9.13 m        7.88 m        7.87 m
global route overflow                  194,413       127,944       107,267
global routing use of resources          n/a        87.66%        82.66%
setup WNS after the tree (ss)         -0.78 ns      +0.21 ns      +0.28 ns
router violations                      373,495        93,693        55,999
after the routing ECO                  335,921        78,292        47,202
===================================  ============  ============  ============

The wire budget counts 7.05 m of capacity and 5.69 m of guide wire, 81%
against the budget of 65%: the west strip's upper part at 95%, channel 2-3
at 89% and the north band at 88%. The builder's own nets take 1.60 m, the
lanes 0.74 and 0.58 m, the histogram 0.55 m. The router's violations by
400 by 300 um window are listed below, west to east and north to south.

::

       509      3    335   1782   2685   6135   1055      0      0
      6363   2976   2475   3529   4625    729    157      0      0
      3748    718    807   1055   1473    568     11      0      0
       874     66     97   3121   1017    178      1      0      0
         7      1     48     31     17      6      0      0      0

Sign-off
========

The full sign-off run (configuration of commit c6ede84, whose pending list
still held revision A's clocks row, which does not apply to revision B)
ended SIGNOFF OPEN with 23 checks passed. Open, each with its row in
``signoff/pending``: routing (27,722 shorts among the router's
violations), antennas (742 nets), DRC (15,996), LVS (940 shorts and 962
wires at SRAM edges), setup at ss_100C_1v60 (-1.489 ns at 614 of 25,514
endpoints, -113.5 ns in all, worst at pix3's port 1 read register), slew
(152 pins at ss) and capacitance (22), and the aspect goal. Reset recovery,
the output budgets, the clock pins and port registers, hold (+0.098 ns),
the frozen check (logic and pins), equivalence, static IR drop (1.10%) and
power (172.0 mW, both estimates) pass.
