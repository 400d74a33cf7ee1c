==================================
Run 035: a reset register per unit
==================================

Run 034b left revision B's reset recovery 0.721 ns short at 19 lane 0
registers. Their reset came from the core synchronizer at the west edge,
over one net that crosses the die, through 20 and more repair buffers
after the placed reset tree. The RTL now gives every unit of the clk
domain a reset register of its own (the specification, section 3.3), and
both revisions were built again from it and signed off in full.

RTL
===

Each unit (registers, ingress, builder, pixel store, close queue, each
lane, event output and histogram) takes the synchronized core reset
through one register, cleared at once with the synchronizer and released
one edge after it, and bypassed in scan mode. Every unit therefore leaves
reset at the same edge, three edges after ``rst_n`` rises. The clk side of
the APB bridge stays on the synchronizer beside it. An assertion in the
top level checks that no register access starts while a unit is held; it
fires with the release delayed by 16 cycles in a copy of the RTL. The
bench's release check now expects the func mode release to be three edges
longer than the scan mode release, and fails with the unit register taken
out (515 against 513 cycles). Synthesis gave 95,945 cells (95,936 before),
and the scan chains 11,421 flip-flops.

Revision A
==========

Revision A was laid out again by the flow of run 022, which is unchanged.
Global placement found a new arrangement: the builder in the west block as
before, both lanes in the east strip, the APB bridge at the west edge
(run 022 had it at x = 2,262 um) and the configuration registers beside
it. The figures at each stage are listed below.

===================================  ============  ============
Figure                               Run 022       Run 035
===================================  ============  ============
global wire length                     8.32 m        7.63 m
global route overflow                  112,560        74,416
setup WNS after the tree (ss)         -0.38 ns      -0.22 ns
router violations                       23,926        32,383
after the routing ECO                   23,266        32,383
router violations in CI (3 passes)      50,612        48,885
===================================  ============  ============

Global routing is much lighter, but the router left more violations, and
the routing ECO made no further round (its result, 32,637, was dropped).
They stand in one spot: 25,017 of them within 400 by 300 um at the west
edge between y = 900 and 1,200 um, where 10,350 cells of the builder's
shared logic (its match and merge network over the 32 entries) and 919 of
the close queue are placed, against the mouth of the north-west
pixel-store bank. In run 022 the same kind of spot held 19,402 at y = 300
to 600 um.

Revision B
==========

Revision B was laid out from revision A's final netlist of this run by the
flow of run 034b, which is unchanged. Lane 0 went to the south of the west
block beside the builder and lane 1 to the north-east, and the west block
stood at 84.0% (run 034b: 82.6%). Only the builder's reset net and one
other had 256 loads or more, so the placed reset tree was built on those
two. The figures are listed below.

===================================  ============  ============
Figure                               Run 034b      Run 035
===================================  ============  ============
global wire length                     8.65 m        9.13 m
global route overflow                  161,503       194,413
setup WNS after the tree (ss)         -0.63 ns      -0.78 ns
router violations                      154,805       373,495
after the routing ECO                  137,117       335,921
router violations in CI (3 passes)     173,582       398,719
===================================  ============  ============

Sign-off
========

Both revisions were signed off in full. The verdicts were::

    SIGNOFF OPEN posadas_a (not signed off): 21 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical, goals
    SIGNOFF OPEN posadas_b (not signed off): 23 passed; open: routing,
    antenna, drc, lvs, slack, electrical, goals

The figures that changed are listed below, against runs 022 and 034b.

=============================  ===========  ===========  ===========  ===========
Sign-off figure                A, run 022   A, run 035   B, run 034b  B, run 035
=============================  ===========  ===========  ===========  ===========
setup WNS, ss                   -1.649 ns    -3.356 ns    -1.927 ns    -2.094 ns
failing setup endpoints           1,130        1,540        1,286        3,833
reset recovery, ss               passes       passes      -0.721 ns     passes
north outputs over budget           0            0            2            0
hold WNS, ff                    +0.060 ns    +0.085 ns    +0.066 ns    +0.094 ns
clock-pin slew at tt            171 ps, 39   572 ps, 91   116 ps, 0    passes
slew over the limit, ss            41          101           72           38
capacitance over the limit          5           22           15            2
antenna nets                      759          786          820          928
sign-off routing check          26,266       24,994       48,148       39,075
KLayout DRC faults               7,715       10,462       38,050       110,319
LVS shorts                         325          245        1,170        1,845
wires touching SRAM metal           63           25        2,604        5,768
IR drop, worst rail              0.56%        0.54%        0.52%        0.62%
power (estimate)                172 mW       169 mW       179 mW       180 mW
coverage, lines and branches   99.7, 99.6   98.7, 97.9   99.7, 99.6   98.7, 97.9
=============================  ===========  ===========  ===========  ===========

The reset register did what it was for: reset recovery now passes in both
revisions, and revision B's north outputs meet their budgets. Revision A's
worst setup path now runs from a builder root register to a root clock
gate's enable through two nets of 0.17 and 0.05 pF that the router
detoured at the west spot (slews of 2.7 and 1.6 ns), and its clock pins
over the limit are registers of the configuration table whose leaf wires
pass the same spot. Revision B's layout is worse than run 034b's in the
router's count, DRC and LVS, though the sign-off command's own routing
count fell, and its setup misses at three times as many endpoints.

Coverage fell because the bench no longer reached the judge step of the
builder's oldest-cluster search. With the release one cycle later, every
search in the bench started in a cycle in which a close by age was judged,
and was given up, as section 7.4 requires. The check still passed (its
limit is 90%), but the bench had covered the step only by a lucky
alignment. A directed case in the overflow run now fills every entry with
no cluster old or closing and sends two hits that merge with none, so that
the search must close the cluster with the oldest latest seed and then
the lower root of a tie. With it, the coverage check alone (commit
96909b5) reads 99.7% of lines and 99.6% of branches, with the two items
that were uncovered before the change, and a search that picks the highest
root, or an inverted aged-root test, fails the overflow run. The bench and
mutant checks pass with it (28 of 30, 19 of 20).

Outcome
=======

The RTL change is kept, since it removes the reset pins' dependence on one
net across the die, and the layouts of this run are the ones the README,
the hand-off views and the pending list now carry. The route does not
close in either revision. As in runs 006, 007, 030 and 033, the placement
follows the netlist and sets the outcome: revision A's new arrangement
needs 8% less wire and a third less overflow, yet crowds the builder's
shared logic into one spot that the router cannot clear, and revision B's
arrangement puts a lane and the builder together in the west block.

What was run and what was not
=============================

Revision A was built from synthesis to GDS (23 minutes) and revision B
from revision A's final netlist (28 minutes). Both were signed off in full
(A 61 minutes, B 72 minutes), both final netlists were proved
equivalent to the RTL (exit 0), the scan shift simulation passed through
all 16 chains (11,421 flip-flops), the four-state reset check passed, and
the hand-off views of both revisions were built. The bench ran in full on
the RTL (twelve runs) with the assertion and the new release check. CI on
a fresh clone of commit 024c5e1 ran beside the sign-off runs; its figures
are in the table of runs. No other placement or routing setting was tried
on the new netlist.
