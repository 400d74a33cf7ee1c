=======================================================
Run 034: revision B's input buffers and A's tree leaves
=======================================================

Run 031 left two misses that its record traced to the flow rather than to
the route: four APB address inputs of revision B met logic with no buffer,
and revision A's clock pins reached 171 ps at the typical corner on 39
registers. This run changed the flow for each and judged the result by the
sign-off command.

Revision B's input buffers
==========================

Revision B's start netlist takes out revision A's repair repeaters, among
them the inverters that had replaced the port buffers of those inputs, and
global placement puts a buffer on every input again. The first form of the
fix marked these buffers to be left alone after global placement (92 of
them). Revision B built with it from run 022's layout (034a) still failed
the sign-off electrical check on three inputs::

    fail port_buffers: 3 ports meet logic with no buffer or pad between:
    apb_addr[10], apb_addr[11], apb_addr[8]

Timing-driven global placement had already dropped their buffers, so the
hook found none to keep. The hook now puts a buf_2 on every loaded input
but the clocks that has no buffer or inverter of its own, and keeps all of
them from timing repair. On run 022's netlist that adds five buffers
(``apb_addr[2]``, ``[8]``, ``[10]``, ``[11]`` and ``apb_sel``) and keeps 106.
Revision B was then built again from run 022's layout (034b) and signed
off in full.

The layout figures of revision B are listed below, against run 031.

============================  ============  ============  ============
Figure                        Run 031       Run 034a      Run 034b
============================  ============  ============  ============
global route overflow          165,809       165,356       161,503
setup WNS after tree (ss)       -0.24 ns                    -0.63 ns
router violations              154,028       152,733       154,805
after the routing ECO          136,532       138,899       137,117
router violations in CI        193,586                     173,582
============================  ============  ============  ============

The full sign-off run of 034b ended::

    SIGNOFF FAIL posadas_b (not signed off): 22 passed; failed: clocks; open:
    routing, antenna, drc, lvs, slack, electrical, goals

The clocks item failed only because its pending row, shared by both
revisions, covered nothing that failed in revision B::

    pass slew/func/tt_025C_1v80 : 116.38 ps (at most 150),
         u_config_regs.g_offset[50].entry_value[7]$_DFF_PN0_/CLK; 0 of 11412 pins over
    fail pending/* : nothing fails under the pending row posadas_*:clocks: remove the row

The row was narrowed to revision A and the sign-off run repeated in full::

    SIGNOFF OPEN posadas_b (not signed off): 23 passed; open: routing,
    antenna, drc, lvs, slack, electrical, goals

Both runs gave the same figures, listed below.

============================  ============  ============
Figure                        Run 031       Run 034b
============================  ============  ============
inputs without a buffer              4             0
clock-pin slew at tt           176 ps, 2     116 ps, 0
setup WNS, ss                   -1.803 ns     -1.927 ns
failing setup endpoints          1,482         1,286
setup TNS, ss                   -1,019 ns      -515 ns
recovery WNS, ss                -0.612 ns     -0.721 ns
recovery endpoints                   5            19
north outputs over budget            1             2
worst north output             -0.344 ns     -0.927 ns
hold WNS                        +0.070 ns     +0.066 ns
slew over the limit, ss             43            72
capacitance over the limit           6            15
antenna nets                       846           820
sign-off routing check          46,482        48,148
KLayout DRC faults              41,182        38,050
LVS shorts                       1,817         1,170
wires touching SRAM metal        2,564         2,604
IR drop, worst rail              0.53%         0.52%
power (estimate)                180 mW        179 mW
============================  ============  ============

The input buffers and the clock pins now pass. The other changes come with
a new route through the same overflowed channels: fewer failing setup
endpoints and half the total negative slack, a deeper worst path, more
recovery endpoints on lane 0's reset leaf (as in run 031, the path from
the synchronizer runs through 20 and more repair buffers), and more nets
over the slew and capacitance limits where the router detoured them. The
frozen check (logic and pins), hold, IR drop, mutants (28 of 30, 19 of 20)
and equivalence of the final netlist (exit 0) pass as before. Revision B
of run 034b is the one that the hand-off views and the README now carry.

Revision A's clock tree leaves
==============================

Revision B's tree has aimed its leaves at 150 ps at the slow corner since
run 027 and ended at 2 pins over the limit in run 031. Revision A was laid
out with the same bound, from the same placement as run 022 (the placed
DEF came out byte for byte). The figures are listed below.

===================================  ============  ============
Figure                               Run 022       Run 034
===================================  ============  ============
global route overflow                  112,560       108,470
global wire length                     8.32 m        8.44 m
setup WNS after the tree (repair)     -0.559 ns     -0.456 ns
setup WNS on global routes (repair)   -1.495 ns     -2.506 ns
router violations                      23,926        20,586
after the routing ECO                  23,266        22,357 (dropped)
===================================  ============  ============

The full sign-off run was stopped after 18 minutes, because
these already showed the layout worse than run 022::

    FAIL  parasitics   1 of 117656 loaded nets have no or partial
                       parasitics (unrouted or open?): u_cluster_builder._16984_
    fail recovery/func/ss_100C_1v60: -1.477 ns (at least 0),
         u_core_reset.stage[1]$_DFF_PN0_/Q to
         g_lane[0].u_close_lane.u_moments.difference_valid$_DFF_PN0_/RESET_B;
         213 of 2559 endpoints miss
    fail setup/func/ss_100C_1v60: -2.0332 ns (at least 0); 1487 of 23568
         endpoints miss

=============================  ============  ============
Sign-off figure                Run 022       Run 034
=============================  ============  ============
setup WNS, ss                   -1.649 ns     -2.033 ns
failing setup endpoints          1,130         1,487
reset recovery, ss               passes       -1.477 ns (213)
slew over the limit, ss            41            72
capacitance over the limit          5            14
antenna nets                       759           780
nets without parasitics             0             1
=============================  ============  ============

The bound was taken out again, and revision A is the build of run 022,
restored from its saved stages. The cause of the recovery miss, a path
with no logic from the reset synchronizer to 2,546 registers, was not
traced. The clock-pin slew that the change aimed at was not measured,
because the run was stopped before that item.

What was run and what was not
=============================

Revision B (034a and 034b) and revision A were built with the flow to
GDS. Revision 034a was checked with ``signoff run --only electrical``
(9 minutes), revision 034b signed off in full twice (62 minutes each),
before and after the pending row was narrowed, and revision A's sign-off
run was stopped after 18 minutes, with lock, design, size, structure,
bench, placement, crossings, coverage, equivalence, grid, macros and
corners passed, and antennas, parasitics, electrical and slack as above.
Clocks, routing, DRC, LVS, IR drop, power, mutants and the remaining items
were not run on revision A's layout of this run. Revision A's final
netlist of this run was proved equivalent to the RTL (exit 0). CI on the
flow of this run (commit 8f93069) passed with 12 checks passed and 3 open
(revision B's three router passes left 173,582 violations, with no open
nets), in 38 minutes beside the sign-off run.
