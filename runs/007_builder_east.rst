===============================================
Run 007: wider channel 2-3, builder moved east
===============================================

This run let the strips take 45% during global placement, and moved 8 um
of height from channel 1-2 (now 62 um) to channel 2-3 (68 um). The RTL had
changed since run 006: 97,173 synthesized cells against 91,308, with the
lanes at 25,800 cells each and the TOF edges moved into a unit of their
own in the histogram. So the comparison below mixes both changes.

Global placement put the cluster builder in the east strip and the two
lanes in the west block, the mirror image of run 006. The builder then
sits 2.7 mm from the pixel-store banks that it writes and from the hit
pins at the west end of the north edge, and its traffic fills every
channel::

    met1   277372  282362  101.80%
    met2   291551  281338   96.50%
    met3   277335  258437   93.19%
    Total 1116163  999298   89.53%   206598

The comparison with run 006 is listed below.

=================  ==========  ==========
Figure             Run 006     Run 007
=================  ==========  ==========
setup WNS (ns)       -0.02       -0.63
hold WNS (ns)        +0.15       +0.15
overflow            69,629     206,598
wire length (m)       7.63        9.44
cells              130,802     135,565
=================  ==========  ==========

Nothing in the settings ties a unit to a side of the die, so a small
change of the netlist can flip the placement. The next run holds the
builder and the hit ingress in the west block by an inclusive region, as
the plan places them. Detailed routing was not started.
