==================================================
Run 040: revision A in the specification's outline
==================================================

Run 038's layout was built again in run 037's outline, 3226.44 by 1466.56
um, from the same frozen netlist and flow. The floorplan check finds
51.2% (844,356 um2 of synthesized cells at their placed sizes over
1,648,668 um2), inside 50 +/- 2. Equivalence of the final netlist with the
RTL: equivalent (exit 0). Scan shift: 16 chains, 12,364 flip-flops, every
chain passes. Four-state reset check: passes.

Placement put the builder in the west strip and the west block (centre
x = 222 um), the histogram in its channel, lane 0 in the north band and
lane 1 again in revision A's east strip (x = 2,992 um). No region is
placed above 64.7% (specification, section 14.3).

Results
=======

The figures at each stage are listed below against runs 035 and 038.

===================================  ============  ============  ============
Figure                               Run 035       Run 038       Run 040
===================================  ============  ============  ============
core less macros                      1.789 mm2     1.579 mm2     1.649 mm2
global wire length                     7.63 m        7.46 m        7.47 m
global route overflow                   74,416        77,808        71,613
global routing use of resources          n/a        71.06%        67.71%
setup WNS after the tree (ss)         -0.22 ns      +0.18 ns      +0.34 ns
router violations                       32,383        33,925        41,017
after the routing ECO                   32,383        13,097        19,961
===================================  ============  ============  ============

With 4.4% more room than run 038, global routing overflowed 8% less, but
the router left half again as many violations: the placement differs
(lane 1 went east, lane 0 to the north band), and the router's count
between two such placements of one netlist has swung as much before (runs
030, 033, 035). The wire budget (``make budget``) counts 8.27 m of
capacity and 5.46 m of guide wire, 66% against the budget of 65%, with
channel 2-3 and the west strip's upper part at 82% and the gaps of the
pixel-store tier at 81%. The builder's own nets take 1.54 m, the lanes
0.66 and 0.52 m, the histogram 0.50 m.

The router's violations by 400 by 300 um window are listed below, west to
east and north to south. Most stand in channel 2-3 under pix0 and pix1,
where the builder's writes, both lanes' reads on port 0 and the pixel
store's registers meet the builder's own wire, and in the middle of the
histogram channel.

::

       165    130     24     12     46      9      7      0      0
         7    517   7161   3647   1444    135      0      0      0
        18    165   1356    830    465     16      0      0      0
         0      2     27   2752    994     29      0      0      0
         0      0      1      2      0      0      0      0      0

Sign-off
========

The full sign-off run (configuration of commit 18c3cc6) ended SIGNOFF
FAIL with 21 checks passed. The one failed check is clocks, whose pending
row for revision A's clock-pin slew and port-register skew had nothing
left under it: both pass in this layout, and the row is removed. Open,
each with its row in ``signoff/pending``: routing (13,272 shorts among
the router's violations), antennas (691 nets), DRC (5,330), LVS (210
shorts and 259 wires at SRAM edges), slack, slew and capacitance, and the
aspect goal, whose limit names figures that the command does not measure.
The slack misses are listed below.

===================================  ==========  ============================================
Item                                 Slack (ns)  Worst path
===================================  ==========  ============================================
setup, func, ss_100C_1v60             -1.656     pix0 ``dout0[16]`` to its port 0 read
                                                 register; 441 of 25,514 endpoints, -88.69
recovery, func, ss_100C_1v60          -1.680     lane 1's reset register to its walk; 15
                                                 endpoints
recovery, shift, ss_100C_1v60         -2.318     ``rst_n`` to lane 1's walk; 21 endpoints
north output budget                   -0.229     ``hist_data[9]``
hold, ff_n40C_1v95                    +0.050
===================================  ==========  ============================================

Lane 1 stands in revision A's east strip, 1.5 mm and more from where the
tree of its reset starts, and its recovery paths run through the
detoured nets of channel 2-3. Static IR drop 1.06% with the met4 straps
at 108.56 um (0.54% at 27.14 um in run 035), power 168.6 mW (both
estimates, with the stated SRAM figures), coverage 99.6% of lines and
99.3% of branches, mutants 28 of 30 and 19 of 20, gate simulation,
equivalence, crossings and the grid pass.

The CI run on a fresh clone of commit 18c3cc6 passed in 38.7 minutes,
beside this sign-off run: 13 steps passed, 0 failed and 2 open (the
router's counts after three passes, A 129,250 with open nets and B
121,458).
