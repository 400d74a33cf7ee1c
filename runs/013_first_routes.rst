================================================
Run 013: first routed layouts of both revisions
================================================

Revision A was laid out from a clean build of commit c22df20's RTL with the
flow of run 011d. Placement and the tree ran on four threads and gave the
placed DEF and the global routing database of run 011d byte for byte.
Detailed routing ran on twelve threads for the flow's eight passes, then
the routing ECO stage for eight more with another seed. Revision B was
laid out from revision A's scan-stitched netlist, with the pins of revision
A's placed DEF, in the outline 5% narrower.

The router stopped on both revisions with violations left and reported
that further passes gain nothing. Revision A ended its passes with 37,264
violations and the routing ECO with 36,516, after no further round.
Revision B ended with 416,061, and the routing ECO, after two more rounds,
with 509,069.

Revision A's remaining violations are 25,730 shorts, 10,575 metal spacing,
166 cut shorts, 43 cut spacing and 2 minimum holes, with open nets left.
They lie where global routing overflowed: along the channels, at the west
mouths of the channels beside the pixel-store banks, and in the west block
at 74% placed density. Extraction refuses the layout because of the shorts
(8,524 faults), so the flow's final report runs without it.
The routing ECO made revision B worse (416,061 to 509,069), and the stage
keeps its result whichever way it goes, which is a fault of the stage.

The figures are listed below.

=====================  ===========  ===========
Figure                 Revision A   Revision B
=====================  ===========  ===========
global route overflow    107,235      171,176
track demand              78.2%        93.7%
router violations         36,516      509,069
placed density, total     50.3%        58.2%
west block density        74.2%        89.4%
=====================  ===========  ===========

The final netlist of revision A passes the equivalence check with
the RTL (``make REV=a equivalence``, exit 0, 68 s, scan_en held at 0 and
the scan outputs removed). The pin comparison of the two placed DEFs
passes (150 north and 120 west pins), and it failed as it should on a copy
of revision B's DEF with ``hit_data[0]`` moved by 0.46 um.

The cause of the violations is the floorplan's routing capacity. The
twelve macros cover 63% of the core and block met1 to met4, so every
route between the west block, the channels and the east strip runs in
strips 60 to 100 um high, and no placement of runs 002 to 012 brought the
global route under 69,000 overflowed edges. Closing needs fewer cells or
wires in the channels, such as smaller lanes and builder than the 23,600
and 33,000 cells they have now (the plan gave 15,000 and 16,000), which
is RTL work left open.
