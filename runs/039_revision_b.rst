================================
Run 039: revision B from run 038
================================

Revision B was laid out from revision A's final netlist of run 038 by the
flow of run 035 (repeaters and the tree taken out, logic kept, placed reset
trees, input buffers), in its own outline of 3041.98 by 1455.68 um with the
macros and pins of revision A. The pin comparison found all 150 north and
120 west pins equal on the placed and the final DEFs, and the final netlist
is equivalent to the RTL (exit 0).

Placement put the builder at the west edge (centre x = 170 um), lane 0 in
the east block and lane 1 in the north band. Without revision A's east
strip, the blocks beside the pixel-store tier, the west strip and the north
band stand at 78 to 80%, above the 70% of review finding R15. The placed
density by region is listed below (``make REV=b regions``).

============  ========  =========  =======
Region        Free mm2  Cells mm2  Density
============  ========  =========  =======
west strip       0.206      0.162    78.9%
hist channel     0.127      0.059    46.3%
channel 2-3      0.217      0.154    71.0%
west side        0.208      0.166    79.7%
east side        0.210      0.167    79.3%
north band       0.301      0.236    78.3%
other            0.078      0.000     0.0%
total            1.347      0.943    70.1%
============  ========  =========  =======

Results
=======

The figures at each stage are listed below against run 035. The full
sign-off run was stopped after five minutes, when run 038's outline was
found too small (run 038), and was not repeated for this layout.

===================================  ============  ============
Figure                               Run 035       Run 039
===================================  ============  ============
core less macros                      1.547 mm2     1.347 mm2
global wire length                     9.13 m        7.88 m
global route overflow                  194,413       127,944
global routing use of resources          n/a        87.66%
setup WNS after the tree (ss)         -0.78 ns      +0.21 ns
router violations                      373,495        93,693
after the routing ECO                  335,921        78,292
===================================  ============  ============

The wire budget counts 6.70 m of capacity and 5.82 m of guide wire (87%,
against 65%). The west strip's upper part stands at 99%, channel 2-3 at
92%, the north band and the west block at 91%. The router's violations are
spread over the whole west half and the middle of channel 2-3, as listed
below by 400 by 300 um window.

::

      1783    138    374   2050   4745   4716    514      1      0
      3578   5477   8724   7924   9080   1709    473      0      0
      2068   2065   4795   3512   3706    390    143      0      0
      5394     25    630   2791    829    326      0      0      0
         2      1     66    117     65     81      0      0      0

A wider channel 2-3
===================

Channel 2-3 holds most of both revisions' violations, so a floorplan with
a 90 um channel (and a north band 20 um lower) was compared with the
present 70 um in revision B's outline, both from run 038's synthesized
netlist through global routing after the tree (seed 1). The wider channel
was worse on every figure, because the north band, which carries the
lanes' port 1 reads and the pins, lost what the channel gained. The
channel stays at 70 um.

=========================  ============  ============
Figure                     70 um         90 um
=========================  ============  ============
global route overflow        110,343       125,992
global wire length            7.55 m        7.67 m
use of resources             83.51%        85.27%
setup WNS after the tree     +0.03 ns      -0.75 ns
=========================  ============  ============

Both figures lie below revision B's own run (127,944), which starts from
revision A's final netlist with its sizes rather than from synthesis.
