======================================================
Run 045: antenna ratios measured on the GDS of run 044
======================================================

A measurement of the final GDS of both revisions found gates whose metal
islands are over the technology LEF's antenna ratio, where the sign-off
antenna check finds nothing: load_slew78369/A, u_histogram._06959_/B2 and
hold47961/A in revision A, and remap54767/B in revision B, all on met2.
This run finds why, and adds the measurement to the project's checks.

No layout changed. Both revisions were built again from commit ac023d7,
whose design, constraints and flow are those of run 044, and gave the same
router counts as run 044: 4,864 violations in revision A (the routing
ECO's 4,868 dropped) and 47,124 in revision B after the ECO.

Why the sign-off check passes these gates
=========================================

Each of the four gates sits on a net that the router left shorted on met2
to another net, as its own report of the final layout shows:

==============================  ===========  ========================================
Gate                            Net          Shorts of the net in the router's report
==============================  ===========  ========================================
load_slew78369/A (A)            net54999     met2 to u_pixel_store._0954_
u_histogram._06959_/B2 (A)      net4083      met2 to net4205 and to net4158
hold47961/A (A)                 net55081     met2 to _0596_ (twice), met4 to two nets
remap54767/B (B)                _0878_       met2 to net10045
==============================  ===========  ========================================

The antenna check of the sign-off command reads the database, one net at
a time: on its own wires each net is far under the ratio (net54999 96
against 400 on met2 at load_slew78369/A, _0878_ 55 at remap54767/B). In the GDS a short joins the nets'
metal, and the gate charges from the whole island. None of the four nets
reaches an SRAM. The islands go only with the shorts, which are listed
under the routing item of each level and which no attempt has removed
(runs 036a to 043).

The SRAMs' run-time LEF copies already give every input pin an antenna
gate area of 0.06 um2 (57 pins of the 1 kB macro, 59 of the 2 kB one),
and the flow and the sign-off command read these copies. In the cells'
LEF every signal input pin has its gate area; the only input pins without
one are the DIODE pins of the diode cells, which have no gate, and the
bulk pins of the 12-site decap cell. No pin was given a new value.

The measurement
===============

``scripts/gds_antenna.py`` (``make REV=a gds-antenna``) extracts the
connectivity of the merged GDS layer by layer, as the layers are made: for
the check of a layer, only that layer and those below it join shapes, and
a diffusion counts only where they reach it. It compares each island's
side area on a metal layer (perimeter times the technology LEF's
thickness), or its area on a cut layer, with the area of the gates that
it reaches: against the first ratio of the LEF's table where no diffusion
is joined, and against the line through the table's last two points
where one is. It reads the SRAMs' GDS with their metal and gates, and the
pin shapes as metal. It runs each of the eleven layers from li1 to met5
in a process of its own, six at a time, and takes about 9 minutes for
each revision on 15 cores.

``make gds-antenna-case`` draws three gates with long met2 wires (one
with no diffusion, one with a diffusion joined on li1, one with a
diffusion joined only through met3) and expects the first and the third
over the ratio on met2, and nothing else. A copy of the measurement that
joins every layer at once, so that a diffusion counts through the metal
above, fails this case (it misses the third gate).

Results
=======

Islands over the ratio, measured on the final GDS of run 044's layouts:

=======  ==============================  ==============================
Layer    Revision A                      Revision B
=======  ==============================  ==============================
met1     13, worst 1,473 against 400     18, worst 964 against 400
met2     68, worst 2,068 against 400     28, worst 2,201 against 400
met3     635, worst 3,581 against 400    539, worst 3,693 against 400
met4     54, worst 4,211 against 400     46, worst 3,965 against 400
others   none (li1, met5 and the cuts)   none
total    770                             631
=======  ==============================  ==============================

The islands that hold the four gates, found by probing the extracted GDS
at each gate's pin, are over the ratio on met2:

==============================  ==============  ===============
Gate                            Side/gate area  Gates on island
==============================  ==============  ===============
load_slew78369/A (A)            2,068 (worst)   0.444 um2
u_histogram._06959_/B2 (A)      1,125           0.495 um2
hold47961/A (A)                 487             0.213 um2
remap54767/B (B)                1,276           0.990 um2
==============================  ==============  ===============

The sign-off check counts
765 nets over the ratio in revision A and 848 in B (run 044); the
measurement counts islands, and an island of shorted nets counts once,
so the two totals are not comparable figure by figure.

The misses are listed in ``signoff/pending`` as gds_antenna_a and
gds_antenna_b, with a reason that starts with 'tool:', since the sign-off
command cannot see them. ``make signoff`` runs the measurement of both
revisions, and CI that of revision A's layout with three router passes.
