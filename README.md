# Posadas-CEP event processor

Posadas-CEP is the neutron capture-centroid event processor of the neutron
camera readout chip. It groups pixel hits into clusters, finds each
neutron's capture point at 1/16 pixel, sends one 64-bit event per cluster
and counts every event in a 4096-bin time-of-flight histogram. It is one
flat sky130hd block at 108 MHz with twelve SRAM macros, closed as revision A
and re-closed as revision B in an outline 5% narrower.

![Revision A routed (run 040)](doc/posadas_a.png)

The picture is revision A after detailed routing in run 040: the eight
histogram banks in two tiers that face one channel, the four pixel-store
banks above them, the builder's logic on the west, the lanes' on the east
and in the north band, and the north pins over the units that use them.
The release run (run 042) rebuilt the same layout.

## Status

Release 1.0 is commit 8788f64 (run 042). The block is **not signed off**.
Both revisions have a routed layout, a GDS and the hand-off views, but the
router leaves violations on both, and the sign-off runs end with the items
that follow from the route open (routing, antennas, DRC, LVS, setup slack,
in revision A reset recovery and one output budget, slew and capacitance),
and with the aspect goal, whose locked limit names figures that the
command does not measure. Every miss is listed in `signoff/pending` with
its figure. Function, equivalence, crossings, coverage, mutants, gate
simulation, grid, power, IR drop, hold, the clock pins and port registers,
and revision B's frozen check pass.

The release run was `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 8788f64, in 2 h 57 min. It rebuilt both revisions and
every hand-off view equal byte for byte to those of runs 040 and 041 (the
GDS files differ only in their date fields). The sign-off command ended
SIGNOFF OPEN at both levels, with 21 checks passed in revision A and 22 in
revision B (the lock item stands N/A in a checkout with no copy of the
lock beside it, and passed in the working checkout). With `--release`,
where an open item fails, both ended SIGNOFF FAIL. Of the project's own
checks, equivalence of both revisions, scan shift, the reset X check and
the pin comparison passed. The floorplan check failed, because that
commit's target gave it the final layout, on which repair has removed
15,286 of the synthesized cells that its utilization counts (44.4%). On
the placed layout of the same build it passes at 51.2%, as in CI, and
commit b655112 gives the target the placed layout.

Revision A's router leaves 19,961 violations after the routing ECO, setup
misses by 1.66 ns at 441 of 25,514 endpoints on detoured nets, and lane
1's reset recovery by 1.68 ns. Revision B leaves 47,202 violations after
the ECO (335,921 in run 035), setup misses by 1.49 ns at 614 endpoints,
and reset recovery, the output budgets, the clock pins, hold and the
frozen check pass.

The RTL is frozen at commit 87cabd5: the changes that the first layouts
called for have landed (runs 036a and 036b), and a further change needs a
reason from a report, a review or a failing test. The offset table, the
builder's fill table and the TOF edges no longer cross the die (about
1,850 signals); the histogram's read-modify-write stage stands in each bank
wrapper behind one narrow bus (47 nets to the banks, 376 before); the
lanes read any pixel bank, with port 0 as a second read port, so that
every cluster closes within 2N + 48 cycles with no exception; and the
frame expiry case runs in a sign-off bench run. Synthesis gives 89,825
cells.

The floorplan was set again (run 037): the specification's outline
(50% starting utilization, within the die area and aspect goals), two
histogram tiers facing one channel with the pixel-store tier above, which
overflowed a third less than the first pass's three mixed tiers on two
placement seeds, met4 straps at 108.56 um instead of 27.14 um (9.9% more
routing resources, IR drop 1.1%), and a placement density of 0.70 with
cell swelling capped at 0.75 (the densest 100 um window from 97% to 78%).

What keeps the route from closing is wire demand against the tracks that
the macros leave. The specification's budget is 65% of each region's
capacity. The global route uses 66% of revision A's capacity and 81% of
revision B's by that count, channel 2-3 82% and 89%, the builder's strip
82% and 95%, and the builder's own nets are 1.5 to 1.6 m of about 5.5 m
(`make budget`, runs 040 and 041). Of the attempts made, different in
kind, the netlist (runs 036a, 036b), the arrangement (run 037), the grid
(run 037), the placement density (run 037) and the width of channel 2-3
(run 039) were judged at global routing; all but the last lowered
overflow, and none closed the route. Keeping channel 2-3 free of cells
(run 043) moved them into the north band and the west strip and raised
revision B's overflow by 5%. Met1 and met3, the horizontal layers, stand
at 90 to 92% of their global routing resources against 64% on met4
(revision B, run 041). A
builder near the plan's size needs a change of the specification's section
7 (fewer entries, a smaller window or fewer root labels), which the
requirements' 32 open clusters bound; that decision is above this block.
The hand-off views of both revisions were built from these layouts, so
their timing and parasitics are estimates.

Since the release, the bench brings two lanes onto one pixel bank in the
tracks run and judges each readout word by the interface's window, and the
specification states that the pixel store's start order is registered
(review findings V1 to V3). No design, layout or constraint file changed,
and the make target of the floorplan check now reads the placed layout
(commit b655112). The twelve bench runs pass at commit 9b81d67, and CI
passed on a clean copy of commit 1876aed (13 passed, 0 failed, 2 open,
27 min), with the same three mutant survivors.

The targets against the measured results are listed below. The layout
figures come from the release run (run 042) at commit 8788f64, which
repeated those of runs 040 (revision A) and 041 (revision B) exactly; the
run column names the run that first gave each figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss_100C_1v60, setup after the tree | within 5% of 9.259 ns (-0.46 ns) | A +0.34 ns, B +0.28 ns | 040, 041 |
| Core clock, ss_100C_1v60, setup routed | 9.259 ns, WNS >= 0 | A -1.66 ns (441 of 25,514 endpoints), B -1.49 ns (614), on detoured nets | 040, 041 |
| Reset recovery, ss_100C_1v60 | >= 0 | A -1.68 ns at 15 lane 1 registers (func), -2.32 ns (shift); B passes | 040, 041 |
| Hold, ff_n40C_1v95 | >= 0 | A +0.050 ns, B +0.098 ns | 040, 041 |
| Output budget, north buses | 4.2 ns | A misses by 0.23 ns at hist_data[9]; B met | 040, 041 |
| Cells | about 88,000 (limit 176,000) | 89,813 synthesized (sign-off count), LANES = 2 | 040 |
| Close time | 2N + 48 for every cluster | lane assertion on every close, no exception; review cases 36 and 56 cycles against 58 and 78 | 036b |
| Throughput, 24-hit clusters | at least 500 hits per kcycle (two lanes) | 625.4 | bench run `workload` |
| Outline A | at most 4,740,000 um2, aspect 2.19 to 2.21, 50 +/- 2% | 3226.44 x 1466.56 um (4,731,730 um2, 2.200), 51.2% | 040 |
| Outline B | at most 4,503,000 um2, aspect 2.08 to 2.10 | 3064.98 x 1466.56 um (4,494,969 um2, 2.090), 67.4% placed | 041 |
| Wire budget | 65% of each region's capacity | A 66% in all, channel 2-3 82%; B 81%, up to 95% | 040, 041 |
| Global routing overflow | 0 | A 71,613 edges, B 107,267 | 040, 041 |
| Router violations | 0 | A 19,961, B 47,202 | 040, 041 |
| Antennas | clean | A 691 nets over, B 742 | 040, 041 |
| DRC | clean | A 5,330, B 15,996 | 040, 041 |
| LVS | clean | A 210 shorts and 259 wires at SRAM edges, B 940 and 962 | 040, 041 |
| Clock-pin slew, tt; port-register skew | 150 ps; 0.5 ns | A and B pass | 040, 041 |
| Static IR drop | 2% per rail | A 1.06%, B 1.10% (estimate: SRAM power from the stated figures) | 040, 041 |
| Power | estimate | A 168.6 mW, B 172.0 mW | 040, 041 |
| Revision B frozen logic | resizing, buffering and hold repair only | passes (logic and pins) | 041 |
| Equivalence, final netlist | proven | equivalent (exit 0) for A and B | 040, 041 |
| Revision B, pins unmoved | no north or west pin moved | 150 north and 120 west pins equal (placed and final DEFs) | 041 |
| Scan shift, every chain | passes | 16 chains, 12,364 flip-flops (A final netlist) | 040 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 040 |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 040 |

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
| `make ci` | the landing checks (test command): lock, design, bench, mutant and coverage sign-off; revision A placed, early sign-off, floorplan check, routed (three router passes) and its final netlist proved equal to the RTL; revision B from that netlist placed, early sign-off, pin comparison, routed (three router passes) and its final netlist proved equal to the RTL |
| `make REV=a place` | synthesis and layout of revision A through placement; `cts`, `grt`, `route`, `final` go further |
| `make REV=a final` | revision A to GDS, with the routing ECO stage |
| `make REV=b final` | revision B to GDS, from revision A's final netlist |
| `make REV=a handoff` | the hand-off views of a revision in `build/posadas_a/handoff` (GDS, netlist, LEF, floorplan DEF, SPEF and Liberty at three corners, SDC of both modes) |
| `make REV=a placement-table` | the pin and macro placement of a revision's final layout as tables in `doc/placement_a.rst` (`REV=b` for `doc/placement_b.rst`), which the integration notes include |
| `make REV=a regions` | placed cell area and density of each logic region, as in the specification's region tables |
| `make REV=a budget` | routing capacity and global route wire of each region, and wire by unit, from the global route |
| `make REV=a equivalence` | equivalence of a revision's final netlist with the RTL (`REV=b` for revision B) |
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
