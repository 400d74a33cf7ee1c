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
floorplan tried (runs 002 to 013). The full sign-off run of revision A
fails on routing, antennas, DRC, LVS, setup slack, slew and clock slew;
its function, equivalence, crossing, coverage, mutant, grid, power and IR
checks pass. Every open item stands in `signoff/pending` or below with its
figure.

The targets against the measured results are listed below. Layout figures
come from run 013, built by the RTL and flow of commit 75e867a (the RTL is
that of commit c22df20). Sign-off figures come from the full sign-off run
of revision A on that layout with the configuration of commit 75e867a;
the unread APB inputs that its structure check found were listed with
their reasons afterwards (commit e024904).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60, setup | 9.259 ns, WNS >= 0 | WNS -2.51 ns, 2,596 of 23,564 endpoints (extracted, shorted layout); -0.52 ns after the tree at placement | sign-off A; 011d |
| Hold, ff_n40C_1v95 | >= 0 | met at every corner and mode | sign-off A |
| Cells | about 88,000 (limit 176,000) | 89,678 synthesized, LANES = 2 | 013 |
| Throughput, 24-hit clusters | 1000 hits per kcycle | 645 (two lanes) | bench run `workload` |
| Outline A | width 2.2 x height, 50% start | 3274.3 x 1488.32 um, 45.3% | 013 |
| Outline B | 5% narrower, about 58% | 3110.585 x 1488.32 um, 58.2% placed | 013 |
| Global routing overflow | 0 | A 107,235 edges, B 171,176 edges | 013 |
| Router violations | 0 | A 36,516, B 509,069 | 013 |
| Static IR drop | 2% per rail | passes (estimate: SRAM power from the stated figures) | sign-off A |
| Antennas | clean | 789 nets over | sign-off A |
| Equivalence, final netlist | proven | equivalent (exit 0) | 013, sign-off A |
| Revision B, pins unmoved | no north or west pin moved | 150 north and 120 west pins equal | 013 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | sign-off A |
| Coverage | 90% lines and branches | 99.7% lines, 99.5% branches | sign-off A |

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
