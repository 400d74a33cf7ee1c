# Posadas-CEP event processor

Posadas-CEP is the neutron capture-centroid event processor of the neutron
camera readout chip. It groups pixel hits into clusters, finds each
neutron's capture point at 1/16 pixel, sends one 64-bit event per cluster
and counts every event in a 4096-bin time-of-flight histogram. It is one
flat sky130hd block at 108 MHz with twelve SRAM macros, closed as revision A
and re-closed as revision B in an outline 5% narrower.

![Revision A routed (run 016)](doc/posadas_a.png)

The picture is revision A after detailed routing in run 016: three SRAM
tiers against the south edge, the west block, the channels between the
tiers, the east strip and the north pins.

## Status

The block is **not signed off**. Both revisions have a routed layout, a
GDS and the hand-off views, but the router stops on both with violations
left, because the channels between the SRAM tiers overflow in global
routing in every floorplan tried (runs 002 to 017). The full sign-off runs
of both revisions (runs 018 and 019) fail on the items that follow from
that: routing, antennas, DRC, LVS, setup slack, slew and clock slew.
Revision B also misses hold at one APB input and the port-register skew.
Function, equivalence, crossings, coverage, mutants, gate simulation,
grid, power, IR drop and revision B's frozen check pass. Every open item
stands in `signoff/pending` with its figure, and the hand-off views come
from these layouts that do not close, so their timing is an estimate.

Closed since the first full pass: setup after the clock tree at the slow
corner is within 5% of the period (-0.02 ns, run 016), the SRAM arrays are
closed to the router on met3 and met4, the metal fill is on the kit's fill
layers, each SRAM clock has its own buffer, revision B starts from
revision A's final netlist and keeps its logic, and the hand-off views are
built by `make REV=a handoff` and `make REV=b handoff`.

The first thing left to do is an RTL change that the runs call for:
smaller lanes and builder (23,600 and 33,000 cells against the plan's
15,000 and 16,000), so that the channels can carry the routes.

The targets against the measured results are listed below. Layout figures
come from runs 016 and 017, built by the RTL and flow of commit bb572aa
(the RTL is that of commit c22df20). Sign-off figures come from the full
sign-off runs 018 and 019 on those layouts, with the configuration and
bench of commit 20f7b31.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60, setup after the tree | within 5% of 9.259 ns (-0.46 ns) | A -0.02 ns | 016 |
| Core clock, ss_100C_1v60, setup routed | 9.259 ns, WNS >= 0 | A -3.49 ns (2,610 of 23,564 endpoints), B -4.97 ns (2,870), on extracted layouts with shorts | 018, 019 |
| Hold, ff_n40C_1v95 | >= 0 | A +0.062 ns; B -0.031 ns at one endpoint (apb_addr[4]) | 018, 019 |
| Cells | about 88,000 (limit 176,000) | 91,296 synthesized, LANES = 2 | 018 |
| Throughput, 24-hit clusters | 1000 hits per kcycle | 645 (two lanes) | bench run `workload` |
| Outline A | width 2.2 x height, 50% start | 3274.3 x 1488.32 um, 45.4% | 016 |
| Outline B | 5% narrower, about 58% | 3110.585 x 1488.32 um | 017 |
| Global routing overflow | 0 | A 109,561 edges, B 180,303 edges | 016, 017 |
| Router violations | 0 | A 18,483, B 490,881 | 016, 017 |
| Antennas | clean | A 812, B 1,087 nets over | 018, 019 |
| LVS | clean | A 250 shorts, B 1,399; metal fill on the fill layers passes | 018, 019 |
| Clock-pin slew, tt | 150 ps | A 331 ps on 23 of 11,410 pins, B 226 ps on 93 | 018, 019 |
| Static IR drop | 2% per rail | passes in both (estimate: SRAM power from the stated figures) | 018, 019 |
| Power | estimate | A 172 mW, B 174 mW | 018, 019 |
| Revision B frozen logic | resizing, buffering and hold repair only | passes (logic and pins) | 019 |
| Equivalence, final netlist | proven | equivalent (exit 0), and in both sign-off runs | 016, 018, 019 |
| Revision B, pins unmoved | no north or west pin moved | 150 north and 120 west pins equal | 017 |
| Scan shift, every chain | passes | 16 chains, 11,410 flip-flops (A final netlist) | 016 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 018 |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | 018 |

## Use

The project needs the `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`,
and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks (test command): lock, design, bench and mutant sign-off; revision A placed, early sign-off, floorplan check, routed (three router passes) and its final netlist proved equal to the RTL; revision B from that netlist placed, early sign-off, pin comparison, global routing |
| `make REV=a place` | synthesis and layout of revision A through placement; `cts`, `grt`, `route`, `final` go further |
| `make REV=a final` | revision A to GDS, with the routing ECO stage |
| `make REV=b final` | revision B to GDS, from revision A's final netlist |
| `make REV=a handoff` | the hand-off views of a revision in `build/posadas_a/handoff` (GDS, netlist, LEF, floorplan DEF, SPEF and Liberty at three corners, SDC of both modes) |
| `make REV=a equivalence` | equivalence of revision A's final netlist with the RTL |
| `make signoff` | both revisions to GDS and hand-off views, then the sign-off command on each and the project's own checks |
| `make -f tools/sim.mk sim` | the testbench runs in the simulator |
| `tools/scan_shift_check.sh` | shift through every scan chain of revision A's final netlist |
| `tools/reset_x_check.sh` | four-state check that no control output is unknown after reset |

`build/` holds every output and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the bit-exact lane arithmetic and the floorplan
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: integration notes, with the hand-off views, budgets, pins, macros and power feeds
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the steps each runs
