# Posadas-CEP event processor

Posadas-CEP is the neutron capture-centroid event processor of the neutron
camera readout chip. It groups pixel hits into clusters, finds each
neutron's capture point at 1/16 pixel, sends one 64-bit event per cluster
and counts every event in a 4096-bin time-of-flight histogram. It is one
flat sky130hd block at 108 MHz with twelve SRAM macros, closed as revision A
and re-closed as revision B in an outline 5% narrower.

![Revision A routed (run 013)](doc/posadas_a.png)

The picture is revision A after detailed routing in run 013: three SRAM
tiers against the south edge, the west block, the channels between the
tiers, the east strip and the north pins.

## Status

The block is **not signed off**. Both revisions have a routed layout and a
GDS, but the router stops on both with violations left, because the
channels between the SRAM tiers overflow in global routing in every
floorplan tried (runs 002 to 013). The full sign-off runs of both
revisions (runs 014 and 015) fail on routing, antennas, DRC, LVS, setup
slack, slew and clock slew, and revision B also on the frozen check
against revision A. Their function, equivalence, crossing, coverage,
mutant, grid, power and IR checks pass. Every open item stands in
`signoff/pending` with its figure. The first things to do are smaller
lanes and builder (23,600 and 33,000 cells against the plan's 15,000 and
16,000), so that the channels can carry the routes, a met4 routing
blockage over the SRAMs, the fill layers in the GDS, and revision B
started from revision A's final netlist.

The targets against the measured results are listed below. Layout figures
come from run 013, built by the RTL and flow of commit 75e867a (the RTL is
that of commit c22df20). Sign-off figures come from the full sign-off runs
on those layouts, run 014 for revision A with the configuration of commit
75e867a, and run 015 for revision B with that of commit e024904, which
lists the unread APB inputs that run 014 found.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60, setup | 9.259 ns, WNS >= 0 | A -2.51 ns (2,596 of 23,564 endpoints), B -2.95 ns, on extracted layouts with shorts; A -0.52 ns after the tree at placement | 014, 015; 011d |
| Hold, ff_n40C_1v95 | >= 0 | met at every corner and mode in both | 014, 015 |
| Cells | about 88,000 (limit 176,000) | 89,678 synthesized, LANES = 2 | 013 |
| Throughput, 24-hit clusters | 1000 hits per kcycle | 645 (two lanes) | bench run `workload` |
| Outline A | width 2.2 x height, 50% start | 3274.3 x 1488.32 um, 45.3% | 013 |
| Outline B | 5% narrower, about 58% | 3110.585 x 1488.32 um, 58.2% placed | 013 |
| Global routing overflow | 0 | A 107,235 edges, B 171,176 edges | 013 |
| Router violations | 0 | A 36,516, B 509,069 | 013 |
| Static IR drop | 2% per rail | passes in both (estimate: SRAM power from the stated figures) | 014, 015 |
| Antennas | clean | A 789, B 901 nets over | 014, 015 |
| Revision B frozen logic | resizing, buffering and hold repair only | 8,225 logic changes | 015 |
| Equivalence, final netlist | proven | equivalent (exit 0) | 013, 014, 015 |
| Revision B, pins unmoved | no north or west pin moved | 150 north and 120 west pins equal | 013 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 014 |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | 014 |

## Use

The project needs the `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`,
and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks (test command): lock, design, bench and mutant sign-off, both revisions placed and routed globally, early sign-off of both, floorplan check of A, pin comparison |
| `make REV=a place` | synthesis and layout of revision A through placement; `cts`, `grt`, `route`, `final` go further |
| `make REV=a final` | revision A to GDS, with the routing ECO stage |
| `make REV=a equivalence` | equivalence of revision A's final netlist with the RTL |
| `make signoff` | both revisions to GDS, then the sign-off command on each |
| `make -f tools/sim.mk sim` | the testbench runs in the simulator |
| `tools/scan_shift_check.sh` | shift through every scan chain of revision A's final netlist |
| `tools/reset_x_check.sh` | four-state check that no control output is unknown after reset |

`build/` holds every output and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the bit-exact lane arithmetic and the floorplan
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the steps each runs
