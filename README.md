# Posadas-CEP event processor

Posadas-CEP is the neutron capture-centroid event processor of the neutron
camera readout chip. It groups pixel hits into clusters, finds each
neutron's capture point at 1/16 pixel, sends one 64-bit event per cluster
and counts every event in a 4096-bin time-of-flight histogram. It is one
flat sky130hd block at 108 MHz with twelve SRAM macros, closed as revision A
and re-closed as revision B in an outline 5% narrower.

![Revision A routed (run 022)](doc/posadas_a.png)

The picture is revision A after detailed routing in run 022: three SRAM
tiers against the south edge, the west block, the channels between the
tiers, the east strip and the north pins.

## Status

The block is **not signed off**. Both revisions have a routed layout, a
GDS and the hand-off views, but the router stops on both with violations
left, because the channels between the SRAM tiers overflow in global
routing in every floorplan tried (runs 002 to 034). The full sign-off runs
of both revisions (runs 022 and 034) end OPEN: every item that misses is
listed in `signoff/pending`, and the misses are those that follow from
the route (routing, antennas, DRC, LVS, setup slack, slew, and revision
A's clock-pin slew) and the throughput goal of four lanes. Function,
equivalence, crossings, coverage, mutants, gate simulation, grid, power,
IR drop and hold in both revisions, reset recovery in revision A, and
revision B's clock pins and frozen check pass. The hand-off views come from these
layouts that do not close, so their timing is an estimate.

Closed since the first full pass: the SRAM arrays are closed to the router
on met3 and met4, the metal fill is on the kit's fill layers, each SRAM
clock has its own buffer, revision B starts from revision A's final
netlist and keeps its logic, the valid pins have flip-flops of their own
(`hist_valid` now meets its output budget), revision B meets hold and the
port-register skew, CI routes both revisions in detail and proves both
final netlists, and the hand-off views are built by `make REV=a handoff`
and `make REV=b handoff`. Revision B now drops revision A's repair
buffers and buffers its nets for its own layout, holds its strips to 60%
so that the placer no longer packs the west block at 95%, and gives the
core reset a placed buffer tree: its reset recovery passes, and its
failing setup endpoints and router violations fell by about half (runs
027 and 028). Its channels and bands are now held to 75% in placement, so
that its west block stands at 82.5% rather than 88.5%: its setup miss
fell from 3.74 ns to 1.80 ns and its router violations by another 30%
(run 031). Every loaded input of revision B now has a buffer of its own
that timing repair keeps, and its clock pins stay within the 150 ps limit
(116 ps at the typical corner), while reset recovery misses by 0.72 ns at
19 registers and two north outputs by up to 0.93 ns (run 034). The same
clock tree setting made revision A's layout worse in recovery, setup and
slew, so revision A keeps the tree of run 022 (run 034). The lane's
cycles outside its passes have an assertion of their own, beside the
close-time bound.

The first thing left to do is an RTL change that the runs call for.
Half of revision A's wire is inside the builder and the two lanes (run
020), which synthesize to about 32,800 and 25,000 cells against the plan's
16,000 and 15,000. Layout changes that spread them pushed other logic into
the channels and made the overflow worse (runs 021, 023 and 024), and a
timing repair on the routed layout lost in the reroute what it gained
(run 026). The lane's schedule was derived again (run 029): splitting its
covariance products over two cycles keeps every result exact and holds
the close bound at exactly 26 cycles outside the passes, for about 9,100
cells off the two lanes. That is 9.5% of the block and leaves the lanes
well above the plan, so the builder's size must come down too. The lane
change was made and taken out again (run 030): synthesis took 5,187 cells
off, but global placement then put the builder in the east strip and both
lanes in the west block on every seed tried, and global routing overflowed
by 205,859 to 219,104 edges, against 112,560 in run 022. Regions that held
the largest units in run 022's places did not bring it back. Starting
global placement from each unit's place in run 022 kept run 022's
arrangement, but the smaller lane still overflowed by about 178,000 edges
and needed a tenth more wire than the lane of run 022 in the same places
(run 033), so it is no way to a route that closes. The RTL is
that of runs 022, 028, 031 and 034 (the lane's later assertion leaves the
netlist as it was), and the bench keeps the two directed runs
(extreme clusters and octant boundaries) that were added with it. The
builder's 32 entries alone take about 20,200 of its cells, and the changes
found that keep the specification's behaviour take about 4% off (run
032), so a builder near the plan needs a change of the specification's
section 7 (fewer entries, a smaller window or fewer root labels).

The targets against the measured results are listed below. Revision A's
figures come from run 022, built by the RTL and flow of commit 2511585.
Revision B's come from run 034, built from that layout by the flow of
commit 9418753. Both were signed off in full with the configuration and
bench of their commit, revision B with the pending list of commit 8f93069.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60, setup after the tree | within 5% of 9.259 ns (-0.46 ns) | A -0.38 ns, B -0.63 ns | 022, 034 |
| Core clock, ss_100C_1v60, setup routed | 9.259 ns, WNS >= 0 | A -1.65 ns (1,130 of 23,568 endpoints), B -1.93 ns (1,286), on extracted layouts with shorts | 022, 034 |
| Reset recovery, ss_100C_1v60 | >= 0 | passes in A; B -0.72 ns at 19 lane 0 registers (passed in run 028) | 022, 034 |
| Hold, ff_n40C_1v95 | >= 0 | A +0.060 ns, B +0.066 ns | 022, 034 |
| Output budget, north buses | 4.2 ns | met in A; B misses `hist_data[4]` by 0.927 ns and one more output | 022, 034 |
| Cells | about 88,000 (limit 176,000) | 95,936 synthesized, LANES = 2 | 022 |
| Throughput, 24-hit clusters | 1000 hits per kcycle | 645 (two lanes) | bench run `workload` |
| Outline A | width 2.2 x height, 50% start | 3274.3 x 1488.32 um, 44.2% | 022 |
| Outline B | 5% narrower, about 58% | 3110.585 x 1488.32 um, 59.4% placed | 034 |
| Global routing overflow | 0 | A 112,560 edges, B 161,503 edges | 022, 034 |
| Router violations | 0 | A 23,266, B 137,117 | 022, 034 |
| Antennas | clean | A 759, B 820 nets over | 022, 034 |
| LVS | clean | A 325 shorts, B 1,170; metal fill on the fill layers passes | 022, 034 |
| Clock-pin slew, tt | 150 ps | A 171 ps on 39 of 11,412 pins; B 116 ps, passes | 022, 034 |
| Port-register skew | 0.5 ns | passes in A and B | 022, 034 |
| Static IR drop | 2% per rail | A 0.56%, B 0.52% (estimate: SRAM power from the stated figures) | 022, 034 |
| Power | estimate | A 172 mW, B 179 mW | 022, 034 |
| Revision B frozen logic | resizing, buffering and hold repair only | passes (logic and pins) | 034 |
| Equivalence, final netlist | proven | equivalent (exit 0) for A and B, and in both sign-off runs | 022, 034 |
| Revision B, pins unmoved | no north or west pin moved | 150 north and 120 west pins equal | 034 |
| Scan shift, every chain | passes | 16 chains, 11,412 flip-flops (A final netlist) | 022 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 022 |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | 022 |

The mutant check passes with three survivors. Two cannot be told apart
from the design by any test: `opened_last` without its reset is loaded in
every cycle and read only for open entries, and there are none in the
first cycle after reset, and `sign_change[11]` held at 0 changes only
widths of 13 bits or less, for which the CORDIC's normalising shift is 0
either way. The third, an inverted expiry flag, is caught only by the
bench's expiry run, which needs 2^20 time base advances (39 s) and stays
outside the sign-off list, whose twelve runs are its limit.

## Use

The project needs the `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`,
and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks (test command): lock, design, bench and mutant sign-off; revision A placed, early sign-off, floorplan check, routed (three router passes) and its final netlist proved equal to the RTL; revision B from that netlist placed, early sign-off, pin comparison, routed (three router passes) and its final netlist proved equal to the RTL |
| `make REV=a place` | synthesis and layout of revision A through placement; `cts`, `grt`, `route`, `final` go further |
| `make REV=a final` | revision A to GDS, with the routing ECO stage |
| `make REV=b final` | revision B to GDS, from revision A's final netlist |
| `make REV=a handoff` | the hand-off views of a revision in `build/posadas_a/handoff` (GDS, netlist, LEF, floorplan DEF, SPEF and Liberty at three corners, SDC of both modes) |
| `make REV=a regions` | placed cell area and density of each logic region, as in the specification's region tables |
| `make REV=a equivalence` | equivalence of a revision's final netlist with the RTL (`REV=b` for revision B) |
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
