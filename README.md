# Posadas-CEP event processor

Posadas-CEP is the neutron capture-centroid event processor of the neutron
camera readout chip. It groups pixel hits into clusters, finds each
neutron's capture point at 1/16 pixel, sends one 64-bit event per cluster
and counts every event in a 4096-bin time-of-flight histogram. It is one
flat sky130hd block at 108 MHz with twelve SRAM macros, closed as revision A
and re-closed as revision B in an outline 5% narrower.

![Revision A routed (run 044)](doc/posadas_a.png)

The picture is revision A after detailed routing in run 044: the eight
histogram banks in two tiers that face one channel, the four pixel-store
banks above them, the builder's logic on the west, the lanes' on the east
and in the north band, and the north pins over the units that use them.
`doc/posadas_b.png` shows revision B of the same run.

## Status

The block is **not signed off**. Both revisions are laid out from the
current RTL (run 044) and have a routed layout, a GDS and the hand-off
views, but the router leaves violations on both. The sign-off command ends
SIGNOFF OPEN at both levels, with the items that follow from the route
open: routing, antennas, DRC, LVS, setup and reset recovery at
ss_100C_1v60, slew and capacitance. `signoff/pending` lists each failing
item of each level under its own key, with its figure. Function,
equivalence, crossings, coverage, mutants, gate simulation, grid, power,
IR drop, hold, the clock pins and port registers, the goals (die area,
aspect and throughput) and revision B's frozen check pass. Of the
project's own checks, equivalence of both revisions, scan shift, the reset
X check and the pin comparison pass, and the GDS antenna measurement and
the floorplan check fail. The sign-off antenna check reads the database
one net at a time, and an SRAM through its LEF, so it does not count the
metal that a router short joins to a net in the GDS; the project's
measurement of the final GDS (`make REV=a gds-antenna`, run 045) stands in
for it and finds 770 islands over the antenna ratio in revision A and 631
in revision B, among them islands that the router's met2 shorts make, and
`signoff/pending` lists both with a reason that starts with 'tool:'. For
the floorplan check, the
netlist synthesized again with the builder's age fix has 7,645 more
cells, and its starting utilization is 52.6% against 50 +/- 2%, in an outline that
the die area limit keeps from growing.

The figures below come from run 044, `make signoff SIGNOFF_FLAGS=--record`
at commit fcd42de, whose design, constraints and flow are those of the
current commit. Release 1.0 (commit 8788f64, run 042) was laid out from
the RTL before the builder's age fix (below). No ECO or metal-change
script stands outside the flow, whose routing ECO stage is part of every
layout.

The RTL was frozen at commit 87cabd5, after the changes that the first
layouts called for (runs 036a and 036b), and a further change needs a
reason from a report, a review or a failing test. The offset table, the
builder's fill table and the TOF edges no longer cross the die (about
1,850 signals); the histogram's read-modify-write stage stands in each bank
wrapper behind one narrow bus (47 nets to the banks, 376 before); the
lanes read any pixel bank, with port 0 as a second read port, so that
every cluster closes within 2N + 48 cycles with no exception; and the
frame expiry case runs in a sign-off bench run. One change has landed
since, on failing directed cases: the builder compares signed ToA ages
over the whole 20-bit range in its close rule, in a new root's age and in
the oldest-cluster search (commit 82279d5, review finding V4). Synthesis
gives 97,470 cells.

Revision A's router leaves 4,864 violations (the routing ECO's result,
4,868, is dropped), setup misses by 1.77 ns at 250 of 25,516 endpoints on
detoured nets, and reset recovery in shift mode by 0.84 ns at lane 1's
moment registers. Revision B leaves 47,124 violations after the ECO, setup
misses by 1.30 ns at 766 endpoints, and reset recovery in shift mode by
0.16 ns at five of lane 0's registers. The clock pins, hold and the output
budgets pass in both, and revision B's frozen check passes.

The floorplan was set again (run 037): the specification's outline
(50% starting utilization, within the die area and aspect goals), two
histogram tiers facing one channel with the pixel-store tier above, which
overflowed a third less than the first pass's three mixed tiers on two
placement seeds, met4 straps at 108.56 um instead of 27.14 um (9.9% more
routing resources, IR drop 1.1%), and a placement density of 0.70 with
cell swelling capped at 0.75 (the densest 100 um window from 97% to 78%).

What keeps the route from closing is wire demand against the tracks that
the macros leave. The specification's budget is 65% of each region's
capacity. The global route uses 68% of revision A's capacity and 80% of
revision B's by that count, channel 2-3 81% and 95%, the builder's strip
in tier 2 west 86% and 94%, and the builder's own nets are 1.66 and 1.61 m
of 5.60 and 5.67 m (`make budget`, run 044). Of the attempts made,
different in kind, the netlist (runs 036a, 036b), the arrangement (run
037), the grid (run 037), the placement density (run 037) and the width
of channel 2-3 (run 039) were judged at global routing; all but the last
lowered overflow, and none closed the route. Keeping channel 2-3 free of
cells (run 043) moved them into the north band and the west strip and
raised revision B's overflow by 5%. Met1 and met3, the horizontal layers,
stand at 90 to 92% of their global routing resources against 64% on met4
(revision B, run 041). A builder near the plan's size needs a change of
the specification's section 7 (fewer entries, a smaller window or fewer
root labels), which the requirements' 32 open clusters bound; that
decision is above this block. The hand-off views of both revisions were
built from these layouts, so their timing and parasitics are estimates.

The bench brings two lanes onto one pixel bank in the tracks run, judges
each readout word by the interface's window (review findings V1 to V3),
and ends its overflow run with 28 directed cases of signed ages across
half the ToA range (V4, V5), of which the builder before the fix fails 20.
The twelve bench runs pass. The first CI run with its slack steps, on a
clean copy of commit 0d34697, failed on the floorplan check and on the
routed setup of both revisions, which `signoff/pending` now lists by check,
mode and corner (run 044). CI, now with the GDS antenna measurement on drawn
gates and on revision A's GDS, passed on a clean copy of commit ed37cb0
(45 passed, 0 failed, 8 open, 28 min), with the same three mutant
survivors; its layout of revision A, routed with three router passes,
has 572 antenna islands over the ratio (listed as gds_antenna_a).

The targets against the measured results are listed below. The layout
figures come from run 044 at commit fcd42de, and the GDS antenna figures
from run 045, which measured the same layouts built again from commit
ac023d7 (equal router counts); the run column names the run that gave
each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60, setup after the tree | within 5% of 9.259 ns (-0.46 ns) | A +0.288 ns, B +0.241 ns | 044 |
| Core clock, ss_100C_1v60, setup routed | 9.259 ns, WNS >= 0 | A -1.77 ns (250 of 25,516 endpoints), B -1.30 ns (766), on detoured nets | 044 |
| Reset recovery, ss_100C_1v60 | >= 0 | shift mode A -0.84 ns at 35 lane 1 registers, B -0.16 ns at 5 lane 0 registers; func mode passes | 044 |
| Hold, ff_n40C_1v95 | >= 0 | A +0.031 ns, B +0.059 ns | 044 |
| Output budget, north buses | 4.2 ns | A and B met | 044 |
| Cells | about 88,000 (limit 176,000) | 97,458 synthesized (sign-off count), LANES = 2 | 044 |
| Close time | 2N + 48 for every cluster | lane assertion on every close, no exception; review cases 36 and 56 cycles against 58 and 78 | 036b |
| Throughput, 24-hit clusters | at least 500 hits per kcycle (two lanes) | 625.4 | bench run `workload` |
| Outline A | at most 4,740,000 um2, aspect 2.19 to 2.21, 50 +/- 2% | 3226.44 x 1466.56 um (4,731,768 um2, 2.200); starting utilization 52.6%, missed | 044 |
| Outline B | at most 4,503,000 um2, aspect 2.08 to 2.10 | 3064.98 x 1466.56 um (4,494,977 um2, 2.090) | 044 |
| Wire budget | 65% of each region's capacity | A 68% in all, channel 2-3 81%; B 80%, up to 95% | 044 |
| Global routing overflow | 0 | A 72,836 edges, B 109,404 | 044 |
| Router violations | 0 | A 4,864, B 47,124 (sign-off count 6,856 and 40,637) | 044 |
| Antennas, sign-off check | clean | A 765 nets over, B 848 | 044 |
| Antennas, measured on the GDS | clean | A 770 islands over (met1 13, met2 68, met3 635, met4 54; worst 4,211 against 400), B 631 (18, 28, 539, 46; worst 3,965) | 045 |
| DRC | clean | A 1,814, B 15,242 | 044 |
| LVS | clean | A 368 shorts and 178 wires at SRAM edges, B 772 and 1,179 | 044 |
| Clock-pin slew, tt; port-register skew | 150 ps; 0.5 ns | A and B pass | 044 |
| Static IR drop | 2% per rail | A 1.07%, B 1.19% (estimate: SRAM power from the stated figures) | 044 |
| Power | estimate | A 169.5 mW, B 174.1 mW | 044 |
| Revision B frozen logic | resizing, buffering and hold repair only | passes (logic and pins) | 044 |
| Equivalence, final netlist | proven | equivalent (exit 0) for A and B | 044 |
| Revision B, pins unmoved | no north or west pin moved | 150 north and 120 west pins equal (placed and final DEFs) | 044 |
| Scan shift, every chain | passes | 16 chains, 12,365 flip-flops (A final netlist) | 044 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 044 |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | 044 |

The mutant check passes with three survivors. `opened_last` without its
reset is loaded in every cycle and read only for open entries, and
`sign_change[11]` held at 0 changes only widths of 13 bits or less, for
which the CORDIC's normalising shift is 0 either way; no test can tell
either from the design. The third, lane 1's read request held at 1 where
the pixel store records which lane started its entry first, changes only
which lane takes port 0 in the first cycle after lane 1 resumes. The words
read, the event values, the order rules and the close bound stay the
same, so no test at the ports can tell. The tracks run now brings two
lanes onto one bank and holds each (4 and 6 holds in one close), and the
mutant survives it. The write pause at 15 holds is not reached by any
bench run, so a design without it would pass the bench (review finding
V1). The
inverted expiry flag that survived run 035 is caught by the t0frame run.


## Use

The project needs the `signoff` command (the project's sign-off), the
tools listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`,
and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks (test command): lock, design, bench, mutant and coverage sign-off; revision A placed, early sign-off, floorplan check, routed (three router passes) and its final netlist proved equal to the RTL; revision B from that netlist placed, early sign-off, pin comparison, routed (three router passes) and its final netlist proved equal to the RTL; worst setup and hold of each revision after the clock tree and after routing, in both modes at ss_100C_1v60 and ff_n40C_1v95, each failing unless `signoff/pending` lists it by its check, mode and corner; the GDS antenna measurement on three drawn gates and on revision A's GDS |
| `make REV=a place` | synthesis and layout of revision A through placement; `cts`, `grt`, `route`, `final` go further |
| `make REV=a final` | revision A to GDS, with the routing ECO stage |
| `make REV=b final` | revision B to GDS, from revision A's final netlist |
| `make REV=a handoff` | the hand-off views of a revision in `build/posadas_a/handoff` (GDS, netlist, LEF, floorplan DEF, SPEF and Liberty at three corners, SDC of both modes) |
| `make REV=a placement-table` | the pin and macro placement of a revision's final layout as tables in `doc/placement_a.rst` (`REV=b` for `doc/placement_b.rst`), which the integration notes include |
| `make REV=a regions` | placed cell area and density of each logic region, as in the specification's region tables |
| `make REV=a budget` | routing capacity and global route wire of each region, and wire by unit, from the global route |
| `make REV=a gds-antenna` | antenna ratios measured on a revision's final GDS, with router shorts and the SRAMs' metal and gates, in `build/posadas_a/reports/gds_antenna.tsv`; fails while any island is over |
| `make gds-antenna-case` | the GDS antenna measurement on three drawn gates, two of them over the ratio |
| `make REV=a equivalence` | equivalence of a revision's final netlist with the RTL (`REV=b` for revision B) |
| `make REV=a stage-slack STAGE=4_cts` | worst setup and hold of a saved stage (`4_cts` or `6_final`) in both modes at ss_100C_1v60 and ff_n40C_1v95, in `build/posadas_a/reports/slack_4_cts/figures.txt` |
| `make signoff` | both revisions to GDS and hand-off views, then the sign-off command on each and the project's own checks; every step runs, and the last lines list each result (`SIGNOFF_FLAGS=--record` records the figures, as in the release run) |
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
