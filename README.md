# Posadas-CEP event processor

Posadas-CEP is the neutron capture-centroid event processor of the neutron
camera readout chip. It groups pixel hits into clusters, finds each
neutron's capture point at 1/16 pixel, sends one 64-bit event per cluster
and counts every event in a 4096-bin time-of-flight histogram. It is one
flat sky130hd block at 108 MHz with twelve SRAM macros, closed as revision A
and re-closed as revision B in an outline 5% narrower.

![Revision A placed (run 002)](doc/posadas_a_placed.png)

The picture is revision A after placement in run 002 (three SRAM tiers
against the south edge, the west block and the north pins).

## Status

The block is **not signed off**. The RTL, the reference model, the
testbench, the constraints by mode, the sign-off configurations and the
layout flow are in place. Revision A has been placed, and its global
routing overflows in the channels between the SRAM tiers (runs 002), so
neither revision has a routed layout, a GDS or a full sign-off run yet.
Every open item stands in `signoff/pending` with its figure.

The targets against the measured results are listed below. Figures come
from the runs named; run 004 is the CI placement of commit 0e1fad3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60 | 9.259 ns, WNS >= 0 | WNS -1.94 ns (TNS -536 ns) at placement | 004 (CI placement at 0e1fad3) |
| Hold, ff_n40C_1v95 | >= 0 | +0.05 ns after repair | 002 |
| Cells | about 88,000 (limit 176,000) | 89,664 synthesized, LANES = 2 | 004 |
| Throughput, 24-hit clusters | 1000 hits per kcycle | 645 (two lanes) | bench run `workload` |
| Outline | width 2.2 x height, 50% start in A | 3274.3 x 1488.32 um, 45.6% by the floorplan check | 004 |
| Global routing overflow | 0 | about 150,000 track edges | 002 |
| Static IR drop | 2% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |
| Revision B, pins unmoved | no north or west pin moved | not run | |

## Use

The project needs the `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`,
and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks (test command): lock, design and bench sign-off, layout of revision A as far as it goes, early sign-off, floorplan check, equivalence, revision B |
| `make REV=a place` | synthesis and layout of revision A through placement; `cts`, `grt`, `route`, `final` go further |
| `make signoff` | both revisions to GDS, then the sign-off command on each |
| `make -f tools/sim.mk sim` | the testbench runs in the simulator |

`build/` holds every output and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the bit-exact lane arithmetic
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the steps each runs
