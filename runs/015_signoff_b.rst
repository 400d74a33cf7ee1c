========================================
Run 015: full sign-off of revision B
========================================

The sign-off command ran in full on revision B's routed layout of run 013
(``signoff run signoff/posadas_b.toml --record``), with the configuration
of commit e024904, which lists the unread APB inputs, in 78 minutes. Its
verdict::

    SIGNOFF FAIL posadas_b (not signed off): 21 passed; failed: frozen,
    routing, antenna, drc, lvs, slack, clocks, electrical; open: goals;
    not applicable: rebuilt, levels, faults, record

Lock, design, size,
structure, bench, grid, macros, placement, crossings, coverage,
equivalence, parasitics, mutants, corners, gate simulation, power,
exceptions, constraints, sdc, IR drop and the RTL check passed. The
failing items are listed below with lines from the report.

============  ==========================================================================
Check         Report
============  ==========================================================================
frozen        ``logic: 8225 changes``, e.g. ``g_lane[0].u_close_lane.asymmetry[0] (its
              logic differs ...)``
slack         ``setup/func/ss_100C_1v60: -2.9529 ns`` (5,918 of 23,564 endpoints),
              ``recovery/func/ss_100C_1v60: -0.73065 ns`` from the core reset
              synchronizer, ``output_setup/func/ss_100C_1v60: -0.11762 ns`` at
              ``event_data[49]``
antenna       901 nets
electrical    slew on 46 pins (worst 3.171 ns against 1.5), capacitance on 8
clocks        clock-pin slew at tt 436.52 ps (at most 150) on 143 of 11,410 pins
routing       the router's 509,069 violations of run 013
drc           spacing on met1 to met4 (39,414, 35,276, 83,711 and 10,453), 360 mcon
              spacing and more, at the routing violations
lvs           1,492 shorts; 2,548 wires touching the SRAMs' inner met3 and met4;
              density fill missing from the GDS
============  ==========================================================================

The frozen check compares revision B with revision A's final layout. It
fails because revision B started from revision A's scan-stitched netlist
ahead of A's own timing repair, and because the timing repair of both
rebuilds logic cones and swaps pins, which is more than the resizing,
buffering and hold repair that the requirements allow for revision B. The
fix is to start revision B from revision A's final netlist, with pin
swapping and gate cloning turned off in B's repair (``SKIP_PIN_SWAP`` and
``SKIP_GATE_CLONING``). It was not made in this run.

Revision B's placed density is 89% in the west block (specification 14.5),
so its routing is far worse than revision A's, and the same floorplan
faults as in run 014 apply.

The run wrote its main figures to runs/signoff.csv (``--record``), which the
sign-off command generates and later runs compare against: setup slack
-2.9529 ns, hold slack +0.091 ns, 172.7 mW, 7.14 m of wire.
