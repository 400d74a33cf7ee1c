========================================
Run 018: full sign-off of revision A
========================================

The sign-off command ran in full on revision A's layout of run 016
(``signoff run signoff/posadas_a.toml --record``), with the bench of commit
20f7b31, in 75 minutes. Its verdict::

    SIGNOFF FAIL posadas_a (not signed off): 21 passed; failed: record;
    open: routing, antenna, drc, lvs, slack, clocks, electrical, goals;
    not applicable: frozen, rebuilt, levels, faults

Lock, design, size, structure, grid, bench, placement, crossings, coverage,
equivalence, macros, mutants, parasitics, corners, gate simulation,
exceptions, constraints, sdc, power (172 mW, an estimate with the stated
SRAM figures), IR drop and the RTL check passed. Hold passes at every
corner and mode (+0.062 ns). The record check failed only because
signoff/pending still listed revision A's missing record, which this run
wrote to runs/signoff.csv, and the row is removed. The open items are
listed below with lines from the report.

============  ==========================================================================
Check         Report
============  ==========================================================================
routing       the router's 18,483 violations of run 016, e.g. 1,476 met1 and 1,331
              met2 spacing faults, 21 via cut shorts
antenna       812 nets, e.g. ``apb_addr[0] on met4 at rebuffer1009/A (ratio 478.48,
              at most 400.00)``
drc           spacing on met1 to met4 (1,545, 1,237, 2,500 and 359), hole areas on
              met1 to met4, 15 mcon faults, all at the routing violations
lvs           250 shorts; 104 wires touching the SRAMs' inner met3 and met4 where the
              router crossed the new obstructions; the metal fill item now passes
slack         ``setup/func/ss_100C_1v60: -3.486 ns``, from
              ``u_cluster_builder.g_entry[15].u_entry.root[0]`` to
              ``u_cluster_builder.timed_next[30]``, 2,610 of 23,564 endpoints;
              ``output_setup``: -0.736 ns at ``hist_valid``
electrical    slew at ss over 1.5 ns on 183 pins (worst 4.018 ns at
              ``rebuffer14073/A``), capacitance on 18
clocks        clock-pin slew at tt 331.47 ps (at most 150) on 23 of 11,410 pins,
              ``u_cluster_builder.g_entry[27].u_entry.root[3]`` the worst
goals         hits_per_kcycle 645.1 against the limit's 1000 for four lanes
============  ==========================================================================

The comparison with run 014 is listed below.

=========================  ============  ============
Figure                     Run 014       Run 018
=========================  ============  ============
router violations            36,516        18,483
LVS shorts                      495           250
wires touching SRAM metal        96           104
fill on the GDS fill layers     missing       passes
clock pins over 150 ps at tt     91            23
setup WNS, ss                -2.511 ns     -3.486 ns
failing setup endpoints       2,596         2,610
antenna nets                    789           812
slew pins over, ss               94           183
=========================  ============  ============

The SRAM clock buffers cleared the slow clock edges at the registers that
shared a leaf with a macro; the 23 clock pins left over 150 ps sit on
nets that the router detoured or shorted. The router now crosses the
SRAM arrays only where it breaks the obstructions, and each such
crossing is one of its own violations. Setup and slew are worse than in
run 014 although the router left half the violations. The worst paths
lie in the builder in the west block, and their cause was not traced in
this run. The flow has no timing repair after detailed routing, so the
routed wires are never repaired.
