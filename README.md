# Posadas-CEP event processor

Posadas-CEP is the neutron capture-centroid event processor of the neutron
camera readout chip. It groups pixel hits into clusters, finds each
neutron's capture point at 1/16 pixel, sends one 64-bit event per cluster
and counts every event in a 4096-bin time-of-flight histogram. It is one
flat sky130hd block at 108 MHz with twelve SRAM macros, closed as revision A
and re-closed as revision B in an outline 5% narrower.

![Revision A routed (run 035)](doc/posadas_a.png)

The picture is revision A after detailed routing in run 035: three SRAM
tiers against the south edge, the west block, the channels between the
tiers, the east strip and the north pins.

## Status

The block is **not signed off**. Both revisions have a routed layout, a
GDS and the hand-off views, but the router stops on both with violations
left, because global routing overflows in the channels between the SRAM
tiers and around the builder's logic in every floorplan tried (runs 002 to
035). The full sign-off runs of both revisions (run 035) end OPEN: every
item that misses is listed in `signoff/pending`, and the misses are those
that follow from the route (routing, antennas, DRC, LVS, setup slack, slew
and capacitance, and revision A's clock-pin slew) and the throughput goal
of four lanes. Function, equivalence, crossings, coverage, mutants, gate
simulation, grid, power, IR drop, hold and reset recovery in both
revisions, the output budgets, and revision B's clock pins and frozen
check pass. The hand-off views come from these layouts that do not close,
so their timing is an estimate.

Closed since the first full pass: the SRAM arrays are closed to the router
on met3 and met4, the metal fill is on the kit's fill layers, each SRAM
clock has its own buffer, revision B starts from revision A's final
netlist and keeps its logic, the valid pins have flip-flops of their own,
revision B meets hold and the port-register skew, CI routes both
revisions in detail and proves both final netlists, and the hand-off views
are built by `make REV=a handoff` and `make REV=b handoff`. Revision B
drops revision A's repair buffers and buffers its nets for its own layout,
holds its channels and bands to 75% in global placement, gives its large
reset nets a placed buffer tree, keeps a buffer on every loaded input, and
builds its clock tree to the 150 ps clock-pin limit (runs 027 to 034).
The lane's cycles outside its passes have an assertion of their own,
beside the close-time bound. Each unit of the clk domain now leaves reset
through a register of its own, so reset recovery no longer depends on one
net across the die: it passes in both revisions, where revision B missed
it by 0.72 ns at 19 lane 0 registers in run 034 (run 035).

That RTL change gave global placement a new arrangement in both
revisions. Revision A's global wire fell by 8% and its overflow by a third
(74,416 edges against 112,560 in run 022), but its router left 32,383
violations against 23,266, most of them at one spot where the builder's
shared logic meets the north-west pixel-store bank, and its setup miss
grew from 1.65 to 3.36 ns on nets detoured there. Revision B's arrangement
put lane 0 beside the builder in the west block, and its router left
335,921 violations against 137,117 in run 034. The layouts of run 035
are the ones this README and the hand-off views carry.

What keeps the route from closing is the size of the builder and the
lanes, and bringing it down needs a decision above this block. Half of
revision A's wire is inside the builder and the two lanes (run
020), which synthesize to about 32,800 and 25,000 cells each against the
plan's 16,000 and 15,000. Layout changes that spread them pushed other
logic into the channels and made the overflow worse (runs 021, 023 and
024), and a timing repair on the routed layout lost in the reroute what
it gained (run 026). A lane whose covariance products take two cycles
(run 029) took 5,187 cells off, but needed more wire than the present
lane wherever placement put it (runs 030 and 033), so it was not kept.
The builder's 32 entries alone take about 20,200 of its cells, and the
changes found that keep the specification's behaviour take about 4% off
(run 032), so a builder near the plan needs a change of the
specification's section 7 (fewer entries, a smaller window or fewer root
labels), which the requirements' 32 open clusters bound.

The targets against the measured results are listed below. Both
revisions come from run 035: revision A built by the RTL and flow of
commit 1550765, and revision B from that layout by the same flow. Both
were signed off in full with the configuration, bench and pending list of
that commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60, setup after the tree | within 5% of 9.259 ns (-0.46 ns) | A -0.22 ns, B -0.78 ns | 035 |
| Core clock, ss_100C_1v60, setup routed | 9.259 ns, WNS >= 0 | A -3.36 ns (1,540 of 23,586 endpoints), B -2.09 ns (3,833), on extracted layouts with shorts | 035 |
| Reset recovery, ss_100C_1v60 | >= 0 | passes in A and B | 035 |
| Hold, ff_n40C_1v95 | >= 0 | A +0.085 ns, B +0.094 ns | 035 |
| Output budget, north buses | 4.2 ns | met in A and B | 035 |
| Cells | about 88,000 (limit 176,000) | 91,537 synthesized, LANES = 2 | 036 |
| Throughput, 24-hit clusters | 1000 hits per kcycle | 631 (two lanes) | bench run `workload` |
| Outline A | width 2.2 x height, 50% start | 3274.3 x 1488.32 um, 46.2% | 035 |
| Outline B | 5% narrower, about 58% | 3110.585 x 1488.32 um, 60.0% placed | 035 |
| Global routing overflow | 0 | A 74,416 edges, B 194,413 edges | 035 |
| Router violations | 0 | A 32,383, B 335,921 | 035 |
| Antennas | clean | A 786, B 928 nets over | 035 |
| LVS | clean | A 245 shorts, B 1,845; metal fill on the fill layers passes | 035 |
| Clock-pin slew, tt | 150 ps | A 572 ps on 91 of 11,421 pins; B passes | 035 |
| Port-register skew | 0.5 ns | passes in A and B | 035 |
| Static IR drop | 2% per rail | A 0.54%, B 0.62% (estimate: SRAM power from the stated figures) | 035 |
| Power | estimate | A 169 mW, B 180 mW | 035 |
| Revision B frozen logic | resizing, buffering and hold repair only | passes (logic and pins) | 035 |
| Equivalence, final netlist | proven | equivalent (exit 0) for A and B, and in both sign-off runs | 035 |
| Revision B, pins unmoved | no north or west pin moved | 150 north and 120 west pins equal | 035 (CI) |
| Scan shift, every chain | passes | 16 chains, 11,421 flip-flops (A final netlist) | 035 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 035 |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches (coverage check alone, bench of commit 96909b5); 98.7% and 97.9% in the full runs of run 035, before the bench's oldest-cluster case | 035 |

The mutant check passes with two survivors, which no test can tell apart
from the design: `opened_last` without its reset is loaded in every cycle
and read only for open entries, and there are none in the first cycle
after reset, and `sign_change[11]` held at 0 changes only widths of 13
bits or less, for which the CORDIC's normalising shift is 0 either way.
The inverted expiry flag that survived run 035 is now caught by the
t0frame run, which waits out a frame of 2^20 time base advances at P = 0
(about 31 s of the bench's 69 s in Verilator). With that bench the design,
bench and mutant checks alone give 29 of 30 and 19 of 20.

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
| `make REV=a placement-table` | the pin and macro placement of a revision's final layout as tables in `doc/placement_a.rst` (`REV=b` for `doc/placement_b.rst`), which the integration notes include |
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
