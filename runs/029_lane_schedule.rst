===================================
Run 029: schedule of a smaller lane
===================================

Run 020 found half of revision A's wire inside the builder and the two
lanes, and each lane at about 25,000 cells against the plan's 15,000.
This run is an analysis of the lane, with no layout. It counts the lane's
work outside its two passes cycle by cycle in the RTL and compares
schedules that use less arithmetic a cycle, against the 26 cycles that
the close bound of 2N + 48 leaves (specification, section 9.9).

Present schedule
================

The work outside the passes is 24 cycles for every cluster, degenerate
ones included: 1 cycle to accept the descriptor, 15 from the last read
request of pass 1 to the load of pass 2, and 8 from the last read request
of pass 2 to the event. Nothing in it waits on data. The first four read
requests of pass 2 run under the CORDIC's rotation run, and the centroid
divisions run beside the CORDIC and finish seven cycles before the axis.
The budget is spent on two paths only: 20 cycles from the last read of
pass 1 to the axis and 4 from the last projection to the event. An evenly
spread cluster therefore closes within 2N + 30 cycles.

The two covariance products of each cycle (S0 Sxy with X Y, then
S0 (Sxx - Syy) with (X + Y)(X - Y)) and the two projection products of
each pass-2 word share one multiplier of four half-product units. Over
every angle that the 18-bit CORDIC can give, the rotation run's axis
stays within +/-16,388, so it fits a 16-bit signed port.

Schedules compared
==================

Each variant was written as a change of the lane's RTL outside the
project, simulated alone against the reference model with a behavioural
pixel store on 3,018 clusters (clusters of 1,024 words of ToT 1,023 at
column and row 255 among them, to reach the top bits of every product),
and synthesized to generic gates one module at a time. Mapped figures
are the generic ones times 0.84, the ratio of the present lane, and are
estimates. The variants are listed below.

=======================================  =======  ========  =======  ==========
Schedule                                 Cycles   Generic   Saving   Mapped
                                         outside  cells              (estimate)
=======================================  =======  ========  =======  ==========
present                                    24      29,909              25,250
A: each covariance product in two          26      25,840    13.6%     21,800
cycles on two 16-bit units
B: pass-2 split terms on the moments       24      28,544     4.6%     24,100
unit, q (x^2 - y^2) as one product
A and B                                    26      24,507    18.1%     20,700
C: one CORDIC step a cycle                 35      29,229     2.3%     24,700
=======================================  =======  ========  =======  ==========

Every variant keeps each result bit-identical to section 9 of the
specification, and A, B and A with B matched the reference model on every
cluster. C breaks the budget, and the CORDIC is 11% of the lane in this
count, not the 25% of run 020's estimate, so a slower CORDIC buys little.
Forming the projection's sign as S0 w - K with w = ux x + uy y takes 27
cycles together with A. Moving the centroid divisions into pass 2 saves no
cycle, since they are already off the path.

Conclusion
==========

A and B together are the largest saving found that holds 2N + 48: about
4,600 mapped cells a lane, 9,100 for the two lanes, or 9.5% of the block.
Every cluster then takes exactly 26 cycles outside its passes, so no
cycle is left for a pipeline stage that timing might later need. A lane
stays at about 20,700 cells, well above the plan's 15,000, so this change
alone will not bring the wire within what met1 to met4 give. It needs the
specification's sections 9.3, 9.4 and 9.9 to state the 20-bit S0, the
axis bound and the 26 cycles as 22 + 4, a bound check in the reference
model, and directed bench clusters at the extremes. The change was not
made in this pass.

What was run and what was not
=============================

The schedule counts were read from the RTL and confirmed by the lane-only
simulation, which also saw every event match and the lane's close-bound
assertion never fire. The prototypes and the lane-only bench are not part
of the project. Mapped synthesis, placement, timing, the block bench,
equivalence and mutants were not run on any variant.
