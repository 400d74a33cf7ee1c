=====================================================
Run 044: both revisions from the mended age compares
=====================================================

The builder ordered signed ToA ages by the sign of one 20-bit modular
difference (age less limit), which wraps when the age and the limit differ
in sign. A cluster whose latest seed was aged from -2^19 to -2^19 + W + M
read as old and closed early, and when every open cluster was aged below
-2^18 the oldest-cluster search marked no root and closed entry 0. The
reference model had a fault of its own: it chose the overflow victim by
comparing seeds, which is wrong once open seeds lie more than 2^19 apart.

Commit 82279d5 lets the age's own sign decide where it and the limit
differ, in every entry's close rule and in the age of a newly opened root,
and the search runs over all 20 bits. Commit 40a311f makes the model take
the largest signed age at the waiting hit's ToA. The overflow run of the
bench ends with 28 directed cases, each checked against an explicit list
of events as well as the model: the close rule with x from -3 to 21 at
four ToAs, the idle close with x from 0 to 500, the overflow choice at six
pairs (S, D) and two cases with open seeds more than 2^19 apart. With the
builder of commit 525465a the run fails 20 of the 28 cases; with the
mended builder all 28 and the other eleven runs pass. The idle cases set
the age only to within a few ticks of x, because the TIME_ADJUST write is
reckoned from a TIME read taken a few cycles earlier.

Both revisions were then laid out again with the flow of run 040 and 041,
unchanged, and signed off with ``make signoff SIGNOFF_FLAGS=--record`` at
commit fcd42de (15 cores, the sign-off command 41 min for revision A
and 57 min for revision B).

Synthesis
=========

Synthesis draws its netlist anew after any change of its input text, so
more than the builder changed. The units that grew are listed below.

==================  ============  ============  ==========
Unit                Run 040       Run 044       Change
==================  ============  ============  ==========
u_cluster_builder      31,830        34,847       +3,017
g_lane[0]              19,796        22,826       +3,030
g_lane[1]              21,578        22,887       +1,309
total                  89,825        97,470       +7,645
==================  ============  ============  ==========

The synthesis estimate of the old netlist missed the clock by 0.79 ns and
that of the new one meets it by 0.08 ns, with the latest path in lane 1's
event word. A synthesis with four tries of its mapping gave no smaller
netlist (98,558 cells for the best), so the script was kept.

The outline is that of run 037, 0.2% under the die area limit, so it could
not grow with the netlist. The floorplan check finds a starting
utilization of 52.6% (866,556 um2 of 95,532 synthesized cells over
1,648,638 um2), outside the specification's 50 +/- 2%. The miss is listed
in ``signoff/pending`` (floorplan_a).

Revision A
==========

The figures of revision A are compared with run 040 below.

=====================================  ============  ============
Figure                                 Run 040       Run 044
=====================================  ============  ============
global route overflow                      71,613        72,836
global routing use of resources            67.71%        68.83%
wire budget use, total                        66%           68%
setup WNS after the tree (ss)            +0.34 ns     +0.288 ns
router violations                          41,017         4,864
routing ECO result (kept in 040)           19,961         4,868
sign-off: setup WNS, func, ss           -1.656 ns     -1.766 ns
sign-off: failing setup endpoints             441           250
sign-off: recovery, func, ss            -1.680 ns           met
sign-off: recovery, shift, ss           -2.318 ns     -0.838 ns
sign-off: output budget hist_data[9]    -0.229 ns           met
sign-off: hold WNS, ff_n40C_1v95        +0.050 ns     +0.031 ns
sign-off: router violations                14,330         6,856
sign-off: DRC markers                       5,330         1,814
sign-off: LVS shorts                          210           368
sign-off: wires at SRAM edges                 259           178
sign-off: antenna nets                        691           765
static IR drop                              1.06%         1.07%
power (estimate)                         168.6 mW      169.5 mW
routed wire                                5.47 m        5.56 m
=====================================  ============  ============

The router left an eighth of run 040's violations, and the routing ECO,
which keeps only a layout with fewer violations, dropped its own result
(4,868). The placement moved with the larger netlist, and no one change
accounts for the drop: the count has swung widely between placements of
one netlist before (runs 030, 033, 035, 040). The wire budget
(``make budget``) counts 5.60 m of guide wire against 8.27 m of capacity,
channel 2-3 at 81% and the builder's part of tier 2 west at 86%. The
builder's own nets take 1.66 m.

The worst setup path runs from the close queue's head_valid to queued[7]
(-1.766 ns). The worst recovery path, in shift mode only, runs from
``rst_n`` to lane 1's moment registers (-0.838 ns at 35 endpoints). The
project's slack report on the same database gives -1.590 ns and
-0.805 ns, and hold +0.025 ns at ff_n40C_1v95.

Revision B
==========

Revision B was laid out from revision A's new final netlist and placed
pins, with the flow of run 041. Its figures are compared with run 041
below.

=====================================  ============  ============
Figure                                 Run 041       Run 044
=====================================  ============  ============
global route overflow                     107,267       109,404
global routing use of resources            82.66%        81.92%
wire budget use, total                        81%           80%
setup WNS after the tree (ss)            +0.28 ns     +0.241 ns
router violations                          55,999        53,295
after the routing ECO                      47,202        47,124
sign-off: setup WNS, func, ss           -1.489 ns     -1.303 ns
sign-off: failing setup endpoints             614           766
sign-off: recovery, shift, ss                 met     -0.162 ns
sign-off: hold WNS, ff_n40C_1v95        +0.098 ns     +0.059 ns
sign-off: router violations                40,708        40,637
sign-off: DRC markers                      15,996        15,242
sign-off: LVS shorts                          940           772
sign-off: wires at SRAM edges                 962         1,179
sign-off: antenna nets                        742           848
static IR drop                              1.10%         1.19%
power (estimate)                         172.0 mW      174.1 mW
routed wire                                5.75 m        5.75 m
=====================================  ============  ============

The route of revision B stays where it was. Channel 2-3 uses 95% of its
capacity and the builder's part of tier 2 west 94%. The worst setup path
runs from lane 0's event_valid to the close queue's count[5]. Reset
recovery now misses in shift mode, by 0.162 ns at 5 of lane 0's
registers, where run 041 met it. The frozen check (logic and pins) and
the pin comparison pass.

Sign-off
========

The steps of ``make signoff`` ended as listed below.

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
sign-off, revision A       SIGNOFF OPEN, 23 passed; open: routing, antenna, drc, lvs,
                           slack, electrical
sign-off, revision B       SIGNOFF OPEN, 24 passed; open: the same six
equivalence, revision A    equivalent (exit 0)
equivalence, revision B    equivalent (exit 0)
scan shift                 pass: 16 chains, 12,365 flip-flops
reset X                    pass
pin comparison             pass
floorplan check            FAILED: starting utilization 52.6%, target 50 +/- 2
=========================  ==========================================================

The aspect goal is now judged: 2.2000 in revision A and 2.0899 in
revision B, both within their bounds, and the goals check passes at both
levels. Function, coverage (99.7% of lines, 99.7% of branches), mutants
(28 of 30 and 19 of 20), gate simulation, equivalence, crossings, the
grid, power, IR drop, hold, the clock pins and port registers pass, and in
revision B the frozen check.

These runs judged the open checks against rows that named whole checks.
From their reports, ``signoff/pending`` now names each failing item of
each level, 43 rows for revision A and 48 for revision B, and every
failing item of both reports has its row. ``signoff run --only
routing,antenna,slack,electrical,goals`` on the same layouts then judged
those rows (17 min for each level, side by side). Routing, antennas,
slack and electrical ended OPEN at both levels, every failing item under
its own row. The goals check stopped with an error in these runs, because
its figures come from checks that they left out (it passed in the full
runs). The rows of the drc and lvs checks were matched to the reports'
items but not judged by a further run, since those checks take most of
each sign-off run.

CI
==

CI reports worst setup and hold of each revision after the clock tree and
after routing, from the databases that it builds, in both modes at
ss_100C_1v60 and ff_n40C_1v95, and fails on a miss that
``signoff/pending`` does not list by its check, mode and corner. Its first
run, on a clean copy of commit 0d34697 (32.9 min), judged the slack of
each stage as one step. It failed on three steps that the pending list
did not hold: the floorplan check and the routed setup of both revisions.
Its figures are listed below (ns; the router stops after three passes in
CI).

=============================  ========  ========  ========  ========
Slack                          A tree    A route   B tree    B route
=============================  ========  ========  ========  ========
setup, func, ss_100C_1v60        +0.288    -1.386    +0.241    -1.144
setup, func, ff_n40C_1v95        +2.904    +2.520    +3.095    +2.632
setup, shift, ss_100C_1v60       +2.028    -0.751    +1.798    -0.177
setup, shift, ff_n40C_1v95       +6.278    +5.372    +6.267    +5.621
hold, func, ss_100C_1v60         +0.472    +0.429    +0.458    +0.271
hold, func, ff_n40C_1v95         +0.126    +0.020    +0.126    +0.042
hold, shift, ss_100C_1v60        +0.472    +0.429    +0.466    +0.271
hold, shift, ff_n40C_1v95        +0.126    +0.020    +0.126    +0.042
=============================  ========  ========  ========  ========

The layouts up to the clock tree are those of ``make signoff``, and the
tree's figures are equal. The setup figures include reset recovery.

Commit 613cf8e split each stage's slack into one step for each check,
mode and corner, and listed the four routed misses and the floorplan
check in ``signoff/pending`` under those keys. CI then passed on a clean
copy of commit 1a87128 in 24.1 min: 44 steps passed, 0 failed and 7 open
(the floorplan check, both routers' counts, 51,420 and 124,779, and the
four routed setup misses, with the figures above).

Not checked
===========

The drc and lvs rows of ``signoff/pending`` were not judged by a run after
they were written. No synthesis setting was tried to win back the cells
that the new draw added, so the floorplan check stays failed. The write
pause at 15 holds is still reached by no bench run.
