========================================
Run 014: full sign-off of revision A
========================================

The sign-off command ran in full on revision A's routed layout of run 013
(``signoff run signoff/posadas_a.toml``, 67 minutes). Its verdict::

    SIGNOFF FAIL posadas_a (not signed off): 20 passed; failed: structure,
    routing, antenna, drc, lvs, slack, clocks, electrical, record; open:
    goals; not applicable: frozen, rebuilt, levels, faults

Lock, design, size, grid, bench, placement, crossings, coverage (99.7% of
lines, 99.5% of branches), equivalence, macros, parasitics, corners, gate
simulation, mutants (28 of 30, 15 of 20), exceptions, constrained, sdc,
power (173 mW, an estimate with the stated SRAM figures), IR drop, and the
RTL check passed. The failing items are listed below with lines from the
report.

============  ==========================================================================
Check         Report
============  ==========================================================================
structure     13 unread inputs (apb_enable, apb_wdata[31:20]); listed since under
              [[allow]] with their reasons
routing       shorts (2,576 on met1, 6,700 on met2 and more), metal spacing (3,220,
              2,389, 5,970 and 391 on met1 to met4), 169 cut shorts, the router's
              violations of run 013
antenna       789 nets, e.g. ``apb_addr[10] on met4 at rebuffer1011/A (ratio 1026.91,
              at most 400.00)``; the router cures no antenna while the route is far
              from closing
drc           spacing on met1 to met4 (3,629, 2,593, 5,158 and 649), hole areas, mcon
              rules, all at the routing violations
lvs           495 shorts, the supplies among them; wires touching the SRAMs' inner
              met4 (82 at the 256 x 32 banks, 14 at the 512 x 32 banks); met2 to met5
              fill of the database missing from the GDS (layers 41/28, 34/28, 51/28,
              59/28)
slack         ``setup/func/ss_100C_1v60: -2.511 ns``, from
              ``u_cluster_builder.match_valid`` to ``overflow_next[17]``; 2,596 of
              23,564 endpoints miss. Hold passes at every corner and mode.
electrical    ``slew/func/ss_100C_1v60: 94 pins over; worst 4.084 ns (at most 1.5)``,
              capacitance on 17 pins, on nets that the router left long or open
clocks        clock-pin slew at tt 215.75 ps (at most 150) on 91 of 11,410 pins,
              ``u_pixel_store.g_bank[3].u_bank.rd_data[6]`` the worst
record        runs/signoff.csv had no row for revision A
============  ==========================================================================

Most failures follow from the routing that does not close (run 013). Two
are faults of the flow that a clean route would keep:

- The router runs met4 wires over the SRAMs through the gaps of their met4
  obstructions, and those wires touch the macros' inner met4. A met4
  routing blockage over each macro is needed.
- The density fill of the database on met2 to met5 is not written to the
  GDS on the kit's fill datatype.

The clock-pin slew at the typical corner also needs the tree built to a
tighter slew, since the tree's limit is set for the slow corner. None of
these was changed after the run.
