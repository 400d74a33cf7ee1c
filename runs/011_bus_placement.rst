======================================================
Run 011: outline of the specification, RTL compared
======================================================

Run 010 left the larger test outline. These runs went back to the outline
that the specification's utilization sets (3274.3 by 1488.32 um, channels
of 70 and 60 um, west block of 420 um), with hist6 and hist7 facing
channel 2-3, strips held to 35% during global placement and a placement
density of 0.78. Four placements were taken through the tree and global
routing side by side, to separate the RTL from the builder region.

=====  =========================================  ==========================
Run    RTL                                        Placement
=====  =========================================  ==========================
011a   offset table in each lane, TOF edges in    builder held in the west
       the histogram (commit 3319d6b)             block
011b   as 011a                                    builder held, 60 um gaps
                                                  in the tiers
011c   as 011a                                    builder free
011d   offset table and TOF edges in the          builder free
       register file (commit c22df20)
=====  =========================================  ==========================

Global routing read as follows::

    011a  Total 1115300 1019824 91.44%  168083   wire 9.54 m
    011b  Total 1115372 1017073 91.19%  164495   wire 9.62 m
    011c  Total 1115715 1015703 91.04%  200149   wire 9.61 m
    011d  Total 1117668  873509 78.15%  107235   wire 8.28 m

The comparison is listed below (setup after the tree and its repair, at
the slow corner).

=================  =========  =========  =========  =========
Figure             011a       011b       011c       011d
=================  =========  =========  =========  =========
setup WNS (ns)       -0.88      -1.42      -0.54      -0.52
setup TNS (ns)      -249.5     -238.0      -44.8      -21.2
hold WNS (ns)        +0.02      +0.14      +0.15      +0.15
overflow           168,083    164,495    200,149    107,235
wire length (m)       9.54       9.62       9.61       8.28
=================  =========  =========  =========  =========

The copies of the offset table in the lanes cost each lane about 3,000
cells and 64 gated clocks, and raised the demand on the tracks from 78% to
91%, which outweighs the 832 bus wires that they removed. The offset table
and the TOF edges go back to the register file. Holding the builder in the
west block took a sixth off the overflow, and wider gaps in the tiers
changed little.

A count of the synthesized netlist's nets between units then showed the
largest remaining bus: the 256 fill and start-bank bits of the 32 builder
entries, which ran to both lanes. Each lane now keeps its own copy of
them, written with each pixel word (specification 8.1), which takes 512
long nets out of the channels. Detailed routing was not started.
