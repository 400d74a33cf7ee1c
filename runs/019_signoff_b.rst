========================================
Run 019: full sign-off of revision B
========================================

The sign-off command ran in full on revision B's layout of run 017
(``signoff run signoff/posadas_b.toml --record``), with the bench of commit
20f7b31, in 75 minutes. Its verdict::

    SIGNOFF FAIL posadas_b (not signed off): 21 passed; failed: frozen;
    open: routing, antenna, drc, lvs, slack, clocks, electrical, goals;
    not applicable: rebuilt, levels, faults, record

The frozen check against revision A's final layout now passes on logic
and pins, since revision B starts from A's final netlist and keeps its
logic (run 015 found 8,225 logic changes). It is counted as failed only
because signoff/pending still listed the miss, and the row is removed.
Function, equivalence, crossings, coverage, mutants, gate simulation,
grid, power (174 mW, an estimate), IR drop (0.49% on VDD, 0.48% on VSS) and the RTL check pass.
The open items are listed below with lines from the report.

============  ==========================================================================
Check         Report
============  ==========================================================================
routing       the router's 490,881 violations of run 017, e.g. 4,629 via cut shorts
antenna       1,087 nets, e.g. ``apb_addr[0] on met4 at input141/A (ratio 837.52,
              at most 400.00)``
drc           spacing on met1 to met3 (36,041, 21,361 and 31,479), 339 mcon
              spacing faults, hole areas and widths, all at the routing violations
lvs           1,399 shorts; 6,891 wires touching the SRAMs' inner met3 and met4 where
              the router broke the array obstructions; the metal fill item passes
slack         ``setup/func/ss_100C_1v60: -4.9668 ns`` from
              ``g_lane[0].u_close_lane.u_moments.word_y[0]`` to
              ``g_lane[0].u_close_lane.u_moments.difference[13]``, 2,870 of 23,564
              endpoints; ``hold/func/ff_n40C_1v95: -0.030957 ns`` from ``apb_addr[4]``
electrical    slew at ss over 1.5 ns on 73 pins (worst 3.71 ns at
              ``u_pixel_store.g_bank[3].u_bank.u_macro/addr1[7]``), capacitance on 12
clocks        clock-pin slew at tt 226.36 ps on 93 of 11,410 pins; port-register skew
              ``0.74348 ns (at most 0.5)`` at ``u_hit_ingress.pin_data[17]``, 25 of
              187 port registers
goals         hits_per_kcycle 645.1 against the limit's 1000 for four lanes
============  ==========================================================================

Hold repair in run 017 left endpoints under its margin, and one of them,
``apb_addr[4]``, is under zero at the fast corner. The port-register skew
is new in revision B. The cause of neither was traced in this run. Both
are left open while the route does not close, because a layout that
routes will have another tree and another repair.
